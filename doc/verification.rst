FOLIGNO-SRCH verification
=========================

FOLIGNO-SRCH is verified at the ports of ``srch_top`` by one self-checking testbench, ``srch_tb``, against
a bit-exact reference model. Both were written from the specification (FOLIGNO-SRCH specification) and the
interface note (FOLIGNO-SRCH interface) alone. The design stands once, as ``dut``, with its eight slices
``dut.u_slice_0`` to ``dut.u_slice_7`` in place, so the top-level bench is also the bench of
``srch_slice``. Every list word and every register read of every run is compared with the model.

Reference model
---------------

``model/srch_model.py`` holds the class ``SrchModel`` (Python 3 and NumPy). It advances one accepted
sample at a time and applies register accesses between samples, in the order of their acknowledges. It
computes everything the specification defines bit by bit: the NCOs and the derotation table, the window
store with its zero history, the 256-tap correlations, the power and accumulation with saturation, the
window sums, the coarse threshold, the metric with its 10 fraction bits, and the ranking. It also holds
the search phases, the strobe and frequency rules, the registers with their masks, refusals and W1C bits,
and the sample overrun. The design alone knows when the status word moves, so the caller reports it.

===========================  ==========================================================================
Call                         Effect
===========================  ==========================================================================
``SrchModel()``              power-up: registers at their reset values, replica taps unwritten
``reset_main()``             main reset: registers, search, list, window history and NCOs; replica kept
``write(address, data)``     a write acknowledged before the next sample, with refusal and flags
``read(address)``            ``(value, mask)``: the read data and the bits defined at this point
``sample(ant0, ant1, ssb)``  one accepted sample, ``(I, Q)`` in s12 per antenna, ``ssb`` the strobe
``drop_sample()``            a sample dropped for its spacing (``SAMPLE_OVERRUN``)
``list_taken()``             the status word has moved: the list words, best first, status word last
``candidates()``             ``(metric, hypothesis, root, position, power)`` of the finished search
``power(n)``                 the powers of sample ``n``, for every hypothesis and root
===========================  ==========================================================================

A search started with replica taps that were never written raises an error, because the replica store
is undefined from power-up. ``read()`` leaves out the bits that the interface note does not fix at that
point (see "Readings of the interface note").

Case files
----------

``model/make_cases.py`` writes one case file per run into ``tests/cases/``. Each case is built by a
``Scenario`` that drives the model and writes the bench script in step with it, so the expected words
and read data cannot drift from the stimulus. Thresholds and amplitudes are chosen on a copy of the
scenario (``Scenario.fork()``), which runs the same search first. All cases together take about 150 KB.
The script also writes the cases of the extra benches, ``two_periods`` and ``readout_reset``, into
``tests/extra/`` (see "Extra bench" and "Main reset in the readout's scan").

A register access whose outcome depends on the sample it falls between goes into a slot of its own: the
bench waits until the previous sample has been driven and 24 cycles more, and fails if the access is not
acknowledged before the next sample. This covers starts, writes of ``FREQ_BASE`` and ``FREQ_STEP``, and
``STATUS`` accesses in the accumulate phase. Other accesses run as soon as the previous one is done.

==========================  =============================================================================
Line                        Meaning
==========================  =============================================================================
``S word``                  a sample: bit 48 the strobe, bits 47:0 as in the broadcast sample word
``Z count``                 ``count`` zero samples
``G``                       samples start, on the 144-cycle grid of the last sample
``@ n``                     wait for the slot before script sample ``n``, as above
``W address data``          register write
``R address data mask``     register read, checked under ``mask``
``B 1``, ``B 0``            back-to-back requests on or off (``ctl_req`` stays high after ``ctl_ack``)
``P phase``                 poll ``STATUS`` until ``PHASE`` shows ``phase``
``D``                       wait for the status word of the running search
``L word``                  the next expected list word
``C mode percent``          ``cand_ready`` low (0), high (1) or high in ``percent`` of the cycles (2)
``O cycles``                an extra sample ``cycles`` after the last one, which must be dropped
``X cycles mode``           main reset, low for ``cycles`` edges; samples resume at E3 (0), on ``G`` (1),
                            or at E3 after one at E2 that must be dropped (2)
``Y cycles``                control reset, low for ``cycles`` edges; the next request is taken at F3
``J main control``          both resets asserted together
``A cycles edges``          control reset low for ``cycles`` edges, with a read of ``ID`` raised at the
                            release, which must be acknowledged ``edges`` ``ctl_clk`` edges later
``E cycles edge``           main reset low for ``cycles`` edges, repeated with a probe sample at E0, E1
                            and so on; the first probe taken must be the one at E\ ``edge`` (below);
                            a last main reset holds samples until ``G``
``M value``                 ``test_mode`` to ``value`` at the next falling edge of ``clk``
``Q domain op first last``  reset sweep over delays ``first - 256`` to ``last - 256`` (below)
``T cycles``, ``K cycles``  wait, watchdog limit
``F``                       print ``FIGURE msps`` at the end
==========================  =============================================================================

Numbers are hexadecimal. Lines starting with ``#`` are notes.

No port shows the main domain's release directly, so ``E`` finds it at the front end. Each probe sample is
followed by a second one 4 cycles later, and a ``STATUS`` read after the pair shows ``SAMPLE_OVERRUN``
exactly when the probe was taken, because a sample dropped in reset starts no spacing count. The probe
edge moves up by one per main reset until the flag is set, for at most nine resets (E0 to E8).

Testbench
---------

``tb/srch_tb.sv`` (file list ``tb/tb.f``) drives ``clk`` with the period of ``+period_ns`` and
``ctl_clk`` at 4.069 ns with a start offset of 1.3177 ns. The two periods in picoseconds are coprime, so
the phase between the clocks does not repeat within a run. Inputs change at falling edges and outputs are
sampled at rising edges. The front end gets exactly one sample every 144 cycles from the case file, with
random data and strobe while ``dfe_valid`` is low. The register port behaves as the DSP: it holds a
request until ``ctl_ack`` and lowers it, or presents the next one, in the cycle after. ``+test=NAME``
selects the case and ``+seed=N`` the ``cand_ready`` pattern. Every run has a watchdog.

The following are checked with assertions in every cycle:

- the next list word equals the next expected word, and none arrives unexpected
- ``cand_valid`` and ``cand_data`` hold until the transfer
- ``cand_valid`` is low after the first edge at which ``rst_n`` is low
- ``ctl_ack`` is high for one cycle, only for an outstanding request and while ``ctl_req`` is high
- ``ctl_rdata`` holds from a read acknowledge to the next one
- no unknown value on ``cand_valid`` or ``ctl_ack`` after reset, nor on ``cand_data`` with
  ``cand_valid`` or ``ctl_rdata`` with a read acknowledge (in the four-state simulator)
- every request gets its acknowledge within 400 ``ctl_clk`` cycles, and a timed access lands in its slot

Reset sweeps
~~~~~~~~~~~~

The sweeps assert one reset at every ``clk`` cycle of a register transfer, from 12 cycles before the
request to 44 cycles after it for the main reset and from 0 to 40 cycles for the control reset. That
covers the request, the acknowledge and the return to idle. Each step checks the outcome that the interface note gives under "Resets":

- main reset, write of ``THRESHOLD``: exactly one acknowledge. Acknowledged before the reset, the
  register reads its reset value after it. Acknowledged after the reset, it reads the written value.
  Acknowledged during the reset, either is accepted.
- main reset, read of ``THRESHOLD``: one acknowledge, with the old value before the reset, the reset
  value after it, and one of the two during it. A zero read is a failure (held data cleared).
- control reset, write of ``REPLICA_DATA`` with root 3: no acknowledge unless it came before the reset.
  ``REPLICA_PTR`` then shows the write performed once, or once or not at all.
- control reset, read of ``THRESHOLD`` or ``ID``: no acknowledge, and the next reads (taken at F3) return
  ``REPLICA_PTR``, ``ID`` and ``THRESHOLD`` exactly.

Runs
----

Each run is one plusargs entry, ``+test=NAME``. Cycles are ``clk`` cycles at 904 ps. Wall times are
those of the sign-off command's bench check (Verilator 5.046, one core, load average about 12).

================  ========================================================================  ===========  ======  =======  ======
Run               Content                                                                   Findings     Second  Cycles   Wall s
                                                                                                         review
================  ========================================================================  ===========  ======  =======  ======
``workload``      sustained 7.68 Msps without a gap; four periods of 128 positions over     R1, R4, R11          114,387  3.9
                  16 hypotheses, PSS roots 1 and 0 at +11.3 and -21.7 kHz in noise, about
                  600 candidates; prints ``FIGURE msps``
``registers``     reset values of every register and of 13 unused addresses, masks of       R1, R9       c       75,284   2.0
                  four patterns, writes to read-only and unused addresses, 12 aliases,
                  back-to-back requests, ``REPLICA_PTR`` increment and wrap, root 3,
                  replica load, W1C bits, ``SAMPLE_OVERRUN`` at 100 and 143 cycles; every
                  configuration write and a start refused in the accumulate phase,
                  writes refused in readout and list phase, then the same search again
``resets``        main reset mid-search, then a new search with the strobe in the first     R6, R7, R8           96,431   2.8
                  slot; a sample at E2 dropped and one at E3 taken; control resets in
                  transfers during a search; both resets at minimum length together,
                  each alone, requests at F3; main reset with a list held back
``reset_sweep``   the four reset sweeps above                                               R7                   30,520   0.9
``test_mode``     a read of ``ID`` raised at the control reset's release: acknowledged at                        20,592   0.5
                  the eighth ``ctl_clk`` edge in the functional mode and at the sixth with
                  ``test_mode`` at 1; the first sample taken after the main reset's
                  release: the one at E3 in the functional mode and at E1 with
                  ``test_mode`` at 1 (each pin bypasses its synchroniser's two stages);
                  then both resets in the functional mode and a search
``backpressure``  ``cand_ready`` low across two starts: the second refused and flagged in   R9                   56,994   1.7
                  the list phase, strobes without effect, the first list intact at 35%
                  ready; the next start taken
``zero_input``    all-zero input gives an empty list; a window of 1,024 positions with one  R5           a       175,614  5.2
                  non-zero position, metric 2\ :sup:`20`, powers equal to ``THRESHOLD``
                  left out
``limits``        one-position window over 64 periods on 64 consecutive strobes, first                            81,618   2.0
                  saturating in period 59; ``WIN_OFFSET`` 0x12F, a strobe in the offset
``ties``          fraction bits keep a peak of hypothesis 15 that an integer metric would   R5           d       117,330  3.2
                  push out; ``FREQ_BASE`` = ``FREQ_STEP`` = 0 and roots 0 and 1 equal: 128
                  equal metrics listed by hypothesis, root and position
``last_peak``     hypotheses 480 kHz apart, the peak at the last position of hypothesis 15  R4           b       66,642   1.8
                  root 2, slice 7 with the most candidates
``freq_rule``     after ``FREQ_BASE`` and after ``FREQ_STEP``: a strobe at 254 samples      R11                  101,166  2.5
                  ignored, one at 255 starts period 0
``long_window``   ``FREQ_STEP`` 30 kHz; 1,024 positions with nine PSS peaks, one in every                        269,970  8.0
                  quarter of hypotheses 0 and 1 and one in quarter 2 of hypothesis 5, all
                  listed; then constant replicas and a growing tone between hypotheses 12
                  and 13, whose six window sums have bit 23 set and all reach the list
================  ========================================================================  ===========  ======  =======  ======

The twelve runs take 1.21 million cycles. The eleven runs before ``test_mode``, built and run by the
sign-off command, took 33.9 s together, of which ``long_window`` took 8.0 s. The cycles and wall time of
``test_mode`` are those of the sign-off command's bench check in run top-h3, where the twelve runs took
22.1 s of simulation together. Run slice-h3 gives the same cycles at the slice's level. The eleven runs before ``test_mode`` pass in the four-state simulator
(see tools/), which is the check of R8: no control output is unknown after reset. ``test_mode`` passes
there too, run alone on the RTL with ``+test=test_mode`` in run top-h3.

Second-review cases
~~~~~~~~~~~~~~~~~~~

a. A search without a candidate ends with the status word of count 0, and the next start is taken:
   ``zero_input`` (all-zero input), and ``STATUS`` reads ``LIST_COUNT`` 0 after it.
b. The strongest peak at the last position read by the last slice to finish is in the list, with no
   entry repeated: ``last_peak``. The generator checks that slice 7 has more candidates than any other
   slice and that the peak (hypothesis 15, root 2, position 39) is its last candidate word.
c. Configuration writes during a search are refused and flagged in each phase: ``registers``. All eight
   configuration registers in the accumulate phase, ``THRESHOLD`` in readout, ``REPLICA_DATA`` and
   ``FREQ_STEP`` in the list phase. The second search shows the replica and settings unchanged.
d. Ties are ordered by hypothesis, root and position whatever the arrival order, and the fraction bits
   keep a peak that an integer quotient would tie with noise: ``ties``. The generator checks that the
   peak falls out of an integer-metric top 16.
e. After a write to ``FREQ_BASE`` or ``FREQ_STEP`` a strobe 254 samples later is ignored and sets
   ``STROBE_IGNORED``, and one at 255 starts the search: ``freq_rule``, once for each register.

Review findings
~~~~~~~~~~~~~~~

- R1: every simulation uses the project's SRAM models. Accumulators are overwritten by the first period
  of a later search (``registers``, ``resets``) and added to over four periods (``workload``), so a model
  that ORs writes changes list words.
- R4: multi-period searches with candidate order and the last flag checked (``workload``, ``last_peak``).
- R5: all-zero input and a window with one non-zero position (``zero_input``), equal window sums
  (``ties``).
- R6: main reset mid-search followed at once by a search whose strobe is in the first slot (``resets``).
- R7: the reset sweeps (``reset_sweep``) and control resets during a search (``resets``).
- R8: the four-state runs and the unknown-value assertions.
- R9: ``cand_ready`` held low across two starts (``backpressure``).
- R11: ``FIGURE msps`` of ``workload`` at LANES = 32 (7.682).

R2, R3, R10, R12 and R13 concern timing, the power grid, the outline, the netlist and the flow, and are
checked by sign-off and the flow, not by the bench.

Extra bench
-----------

Both sign-off configurations add a run of the same testbench as an extra bench (``[[extra_bench]]``),
``+test=../extra/two_periods``. It counts for coverage and mutants, though not at a
release, and CI runs it with them. The testbench opens ``tests/cases/NAME.case``, so the run names its case
by a path relative to that folder. The case stands in ``tests/extra/`` because ``tests/cases/`` holds
exactly the locked cases of release 1.0.

=================  ======================================================================  =======  ======
Run                Content                                                                 Cycles   Wall s
=================  ======================================================================  =======  ======
``two_periods``    ``FREQ_STEP`` 30 kHz; 1,024 positions over two periods in noise, one    354,210  7.9
                   PSS peak for every hypothesis in quarter h mod 4 of its window, all 16
                   peaks listed
=================  ======================================================================  =======  ======

Every multi-period case of the design bench has a window of at most 128 positions, so no run read banks 1
to 3 and 5 to 7 in the accumulate phase and checked the result. A read that the macro misses leaves its
output at the word of its last access. That word is old but valid, never unknown, so only the list can show
the fault. In the second period of ``two_periods`` every bank of every slice is read with data.

The bursts of other hypotheses raise some peaks' neighbours above the weakest peaks, so the generator
levels the peak amplitudes once on a probe. It then emulates, for each of the 64 banks in turn, a second
period whose reads in that bank are missed, and fails unless the list changes. Each position then takes
the word of the position before it, and the first position of a quarter takes zero. In the quarter of a
hypothesis's peak the peak itself moves. In the other three quarters the window sum changes, and with it
the metric of that hypothesis's listed peak. With the emulated read made correct, the check fails and
names all 64 banks.

The wall time is that of the bench check in run xb-t1, a copy of the 1.1 RTL with ``two_periods`` as its
only run. On the 1.1 RTL, run slice-xb1 (``signoff run signoff/srch_slice.toml -j 3 --only
bench,coverage``) passes the twelve runs of the design bench and ``two_periods``, with 100% of lines (481)
and branches (196) covered, and run top-xb1 (``--only coverage`` at the top) covers 100% of 895 lines and
368 branches. The mutant checks of runs slice-xb2 and top-xb2 catch 26 of 30 and 18 of 20 at the slice and
27 of 30 and 19 of 20 at the top, all by the design bench, because neither draw holds a read of an upper
bank. The top keeps its four survivors. The slice's draw differs from release 1.0's in one survivor:
``u_align.u_cg_align`` with ``enable_or_reset`` stuck at 1 is no longer drawn, and ``~rst_n`` inverted in
the clock gate of the bank 2 macro (``u_accum.g_bank[2].u_sram.u_cg``) survives the design bench. That
gate then stays open outside reset, and only power changes.

The extra bench ``sram_clock_tb`` (``tests/extra/sram_clock_tb.sv``) runs ``workload``, ``registers``,
``backpressure`` and ``long_window`` of the locked testbench with a monitor bound to every SRAM model. Once
the slices are out of reset, each macro's clock must rise in exactly the cycles whose edge samples its
``ce_in`` high, and only on the main clock's rising edge. It is bound to the models by module name, since a
mutant run flattens the slice and keeps only the macros' instances. It catches the gate survivor above in
``backpressure`` (run slice-x3: 27 of 30 and 18 of 20 with the extra benches), and a copy of the RTL
whose 256x64 gates are held open fails it at the first idle cycle of bank 0. The top's draw holds no
mutant of the SRAM gates (run top-x3: 27 of 30 and 19 of 20 with the extra benches, the same four
survivors).

Two mutants of bank 5 in ``slice_accum`` were made in a scratch copy of the 1.1 RTL and run with the
design bench (runs mut5-a1 and mut5-b1) and with ``two_periods`` alone (runs mut5-a2 and mut5-b2). Each
changes the module, so it stands in all eight slices.

================================================  ===============================  ========================
Mutant                                            Design bench, twelve runs        ``two_periods``
================================================  ===============================  ========================
read term of ``store_enable[5]`` stuck at 0       every run passes                 fails at list word 0
(``slot_read && bank != 5``)
bank 5 macro enabled only on writes               fails in ``long_window``, whose  fails at list word 0
                                                  list ends after 8 of 9 entries
================================================  ===============================  ========================

With the first mutant, list word 0 is the peak of hypothesis 3 at position 838 (slice 1, bank 7) with
metric 33,740, where 33,718 is expected. The window sum of hypothesis 3, root 0, has lost a word of bank 5,
as the generator's emulation predicts bit for bit. The second mutant also misses the scan reads of the
readout, which ``long_window`` sees at its peak of hypothesis 1 at position 460.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic, once at
the level of ``srch_slice`` (the bench sees it as ``dut.u_slice_0``) and once at ``srch_top``. A mutant
is caught when some run fails or hangs, and the bars are 26 of 30 and 14 of 20. The draw follows the
text of each expression, so it stays put while the RTL is unchanged. The figures for twelve runs come
from the full sign-off run slice-s9 and the function run top-f1 (see runs/); those for eleven runs from
``signoff run signoff/srch_slice.toml --only mutants`` and ``signoff run signoff/srch_top.toml --only
mutants`` before ``test_mode`` was added (reports in ``build/signoff/v2_mut_slice`` and
``build/signoff/v2_mut_top``), and those for ten runs from the same check before ``long_window`` was
added. With ``test_mode`` the top's draw changed: it now holds the bypass's pin in ``rtl/reset_sync.sv``
stuck at 1, which ``test_mode`` catches, and no longer holds the survivor
``u_slice_0.u_derot.u_cg_increment`` ``enable_or_reset`` with ``rst_n`` stuck at 0.

============  =======  =========  ===========  ===========  ==========
Level         Draw     Ten runs   Eleven runs  Twelve runs  Bar
============  =======  =========  ===========  ===========  ==========
srch_slice    all      24 of 30   26 of 30     26 of 30     26 of 30
srch_slice    control  18 of 20   18 of 20     18 of 20     14 of 20
srch_top      all      24 of 30   26 of 30     27 of 30     26 of 30
srch_top      control  19 of 20   19 of 20     19 of 20     14 of 20
============  =======  =========  ===========  ===========  ==========

With the main reset's probes in ``test_mode`` (run top-h3) the top's draw and figures are unchanged:
27 of 30 and 19 of 20 caught, with the four survivors listed below, and 100% of lines and branches
covered. The draw holds no mutant of the main reset's synchroniser. With the normalizer's new lookup
stage (run top-c1) the top's figures stay at 27 of 30 and 19 of 20 with the same four survivors, and 100%
of its 895 lines and 368 branches are covered.

``long_window`` catches four mutants that the ten runs let through:

- ``u_accum.store_enable[1]`` stuck at 0 in slice 0. Bank 1 (hypothesis 0, positions 256 to 511) is
  never written, and the peak at position 330 is replaced by words that were never stored.
- ``u_accum.accum_data[147]`` stuck at 1 in the scan of slice 0. Bit 19 of root 0 in bank 2
  (hypothesis 0, positions 512 to 767) lifts every position of that quarter over ``THRESHOLD``.
- ``u_links.g_link[6].g_entry[1].data[23]`` stuck at 0. Link 6 writes its four entries in turn, so
  one of the six sum words of slice 6 always passes entry 1. All six sums have bit 23 set and every
  hypothesis and root of slice 6 has a listed candidate, so the lost bit shows in a metric.
- the clock of ``u_slice_2.u_accum.g_bank[6]`` inverted. The bank then answers half a cycle after its
  address, and in the scan the next read replaces the word before it is taken. The peak of
  hypothesis 5 at position 640 (bank 6) is listed at position 639.

Before ``long_window`` no run had power at positions 256 to 1,023 of a slice other than in the single
pulse of ``zero_input``, so the upper accumulator banks were never checked with data.

Survivors
~~~~~~~~~

No test was found for the survivors below. Most change no value that a zero-delay simulation can see at
the ports. The proof that would set them aside does not finish on a design of this size.

==========  ===========================================  ================================================
Level       Mutant                                       Reason
==========  ===========================================  ================================================
srch_slice  ``u_derot.u_cg_increment.enable`` stuck at   Clock gate held open. The register behind it
            1 (all)                                      loads again, with the same value or with one
                                                         that is replaced before it is used, so only
                                                         power changes. Release 1.0's draw also held
                                                         ``u_align.u_cg_align`` with ``enable_or_reset``
                                                         stuck at 1, which 1.1's draw replaces by the
                                                         bank 2 gate that ``sram_clock_tb`` catches.
srch_slice  ``u_align.coarse_load`` with                 The coarse shift register also loads in the
            ``slot_cycle[1:0] == 2'b10`` stuck at 1      three cycles between fine loads. The fine stage
            (all)                                        takes it only at cycles 3 mod 4, after a load at
                                                         2 mod 4 from the same replica window, so the
                                                         aligned taps do not change.
srch_slice  ``u_align.fine_load`` with ``slot_lanes``    Extra fine loads in slots without lanes. Their
            stuck at 1 (all)                             aligned taps are expected to be reloaded before
                                                         the next slot with lanes uses them.
srch_slice  ``u_mean.update_valid`` with                 The sum register loads on the cycles without a
            ``result_valid`` inverted (control)          result, from update registers that still hold
                                                         the last result, which writes the same value.
                                                         The last update of a window lands one cycle
                                                         later, long before the sum words are read.
                                                         ``long_window`` checks sums that differ by
                                                         hypothesis and root and it still passes.
srch_slice  reset of ``u_replica.store_enable`` lost     Only a replica store that is under way in the
            (control)                                    slice when the main reset is asserted now
                                                         completes. The interface note does not say
                                                         whether a ``REPLICA_DATA`` write performed just
                                                         before a main reset must reach the store, so
                                                         the bench keeps out of that window.
srch_top    clock pin of                                 The sum register takes its data at the falling
            ``u_norm.g_hypothesis[12].g_root[1]``        edge of the same cycle. Data and enable hold
            ``.u_cg_sum.u_icg`` inverted (all)           from the rising edge, so every rising edge sees
                                                         the same values. Only timing can show it.
srch_top    ``u_slice_0.u_ctrl.frequency_base[8]``       The increment of hypotheses 0 and 1 is off by
            inverted (all)                               256. The angle is phase bits 31:24, so n
                                                         samples after a phase restart it is one step
                                                         (1.4 degrees) off with a chance of about
                                                         n / 65,536, and such a step seldom changes a
                                                         rounded window sample. No run has more than
                                                         1,840 samples after a restart.
srch_top    ``u_norm.g_step[5].zero`` stuck at 0 (all)   The flag marks a window sum of 0. The power of a
                                                         candidate is above ``THRESHOLD``, so at least 1,
                                                         and is a term of its own window sum. No input
                                                         sets the flag.
srch_top    ``u_slice_3.u_derot.u_cg_increment.enable``  Clock gate held open, as in the slice.
            stuck at 1 (control)
==========  ===========================================  ================================================

Netlist simulations
-------------------

Three kinds of run take the final netlists of both levels in the four-state simulator, with the kit's cell
models and the project's SRAM models, without specify blocks. The kit models its RVT cells only, so the
LVT and SLVT cells run on renamed copies of those models, made in the build folder.

Scan shift
~~~~~~~~~~

``make scan-shift-slice`` and ``make scan-shift-top`` hold ``scan_en`` and ``test_mode`` at 1, release
both resets and run the 200 MHz scan clock on both clock ports. ``scripts/scan_chains.py`` traces the
length and the inversion of every chain from the level's final DEF. It follows each chain from its scan
input through repeaters and test gates, the scan flops, the lockup latches and, in the top, the chain of
each slice, and fails on a chain that splits, stops, loops or ends at the wrong port. The testbench
``tb/scan_shift_tb.sv`` shifts random bits into every chain for twice the longest chain plus 32 cycles.
Each scan output must return them exactly the traced number of cycles later, inverted where the chain has
an odd number of inverting stages. A mismatch, an unknown value once a chain is full, or a chain count
other than 4 (slice) or 36 (top) fails the run. The runs show the stitching and the phase of the lockup
latches, not the shift timing, which sign-off checks at 5.0 ns. Capture cycles are not simulated.

Reset from unknown
~~~~~~~~~~~~~~~~~~

``make reset-x-slice`` and ``make reset-x-top`` start in functional mode with every flop and SRAM word
unknown. They apply each reset at its minimum length with the clocks running (``rst_n`` for 32 ``clk``
cycles and ``ctl_rst_n`` for 8 ``ctl_clk`` cycles), together from power-up and then each alone. The runs
fail on any unknown control output in the 400 idle cycles that follow: ``cand_valid`` and ``ctl_ack`` at
the top, and ``res_out_valid``, ``res_in_ready`` and ``bc_out_valid`` of the slice alone and of every
slice in the top. No idle control output depends on a register behind a clock gate, so for R8 the runs
also read the configuration registers of ``slice_ctrl`` by flop name and every register of the top
through the register port, and each must hold its reset value. Data outputs (``cand_data``,
``res_out_data``, ``bc_out_data``, ``scan_out``) are not checked, as nothing defines them while their
valid is low.

Broadcast latency
~~~~~~~~~~~~~~~~~

``make broadcast-latency`` drives six samples and a ``THRESHOLD`` write at the pins of the top netlist
and counts the ``clk`` edges until the broadcast input register of each slice, read by flop name, holds
the word. The count must be equal at all eight slices and at most 6. Timing is not part of the run, so
the count is in clock edges.

SRAM clock gates
----------------

Every SRAM wrapper gates its macro's clock with a ``clock_gate`` whose enable is the macro's own
registered chip enable, the net on ``ce_in``. The gate is also open during reset and in ``test_mode``. If
the gate were shut in a cycle in which ``ce_in`` is set, that access would be lost without a trace: a
write-back, a readout read, a replica load or a window write. The bench does not reach every requester of
every bank, so the property is proved on the netlist with ``make check-sram-gates``.

The check reads the slice netlist into Yosys with the slow-corner Liberty files. By default this is
``build/srch_slice/final/srch_slice.v``, and ``SRAM_GATE_NETLIST`` names another. It judges four items:

==============  ==========================================================================================
Item            Passes when
==============  ==========================================================================================
``macros``      the netlist holds exactly 11 instances of ``fakeram_256x64`` and ``fakeram7_64x256``
``gates``       the ``clk`` pin of every macro traces back through buffers and inverters to exactly one
                integrated clock gate, and no other macro is clocked by that gate
``clock_tree``  the gate's clock input traces on through buffers and inverters to the ``clk`` port, with an
                even number of inverters between the port and the gate and between the gate and the macro
``enable``      ``ce_in`` at 1 implies ENA or SE at 1 on the macro's gate, proved by SAT for every macro
==============  ==========================================================================================

Buffers and inverters are the cells with one input and one output whose Liberty function is ``A`` or
``!A``. Clock gates are the cells marked ``clock_gating_integrated_cell``, and their pins are taken by
their clock gate roles, so a gate that the layout resized is still recognized. The proof is built from
the Liberty functions of the cells in the combinational cones of ``ce_in``, ENA and SE. It stops at
register outputs, ports and macro pins, which it leaves free. A free net can only make the proof harder,
so a pass holds for the netlist as built. A counterexample fails the check, and so does a proof that has
no answer within its time limit, a missing input or a cell without a Liberty view on a clock path.

``make signoff`` runs the check on the final netlist. ``make ci`` runs it on the synthesized netlist,
which is the only slice netlist that CI builds. The planted fault ``sram_gate_on_another_enable`` in
``signoff/srch_slice.toml`` connects the ENA of bank 3's gate to the enable net of bank 4's gate in the
final netlist. The check must then report a counterexample for ``u_accum.g_bank[3].u_sram.u_macro``.

Spare cells
-----------

The spare cells are checked by the floorplan check, ``scripts/check_floorplan.tcl``, which reads the
layout from the DEF that ``CHECK_DEF`` names. ``make check-slice-floorplan`` and ``make
check-top-floorplan`` give it the placed DEF of each level. The check of release 1.3 gives it the ECO's
final DEF, ``build/srch_top_eco/final/srch_top_eco.def``, whose module is still ``srch_top``. The spares
are found by their names and judged by their connections.

A spare is used when an input other than a flop's clock is on a net other than its group's tie net, or
when an output drives a load. Every other spare is unused. The check counts used and unused cells by
group and by cell type, and lists every used cell with the net on each of its pins. ``CHECK_SPARE_USED``
gives the number of used cells that the layout must have. It is 0 when unset, so a spare that the flow
joins to a net by accident still fails the release layouts.

A metal-only change moves no cell, so used cells remain members of their groups. They count towards the
contents, the group counts, the distances and the gates near the registers, and a group with used cells
is present. The tie rules judge the unused cells, and a used cell may keep inputs on its own group's tie
net (such as an unused input pair of an ``OAI22``).

==============  ==========================================================================================
Item            Fails when
==============  ==========================================================================================
contents        a group holds other than a full group's 18 cells, a doubled group's 36 or a channel
                group's 8, or the full and channel groups differ in number from the layout's (54 and 0 in
                the slice, 30 and 30 at the top), or fewer are doubled than 4 (slice) or 2 (top)
distance        a standard cell lies over 20 um (Manhattan, centre to outline) from a full group, in the
                slice or in the top's band, or a top channel cell over 40 um from any group
ties            a spare input is on no net, or a tie net drives anything but its own group's inputs
use             the number of used cells differs from ``CHECK_SPARE_USED``
placement       a spare is not fixed, lies in a macro's halo or on a hard placement blockage, or a top full
                group lies outside the band
near registers  fewer than 32 spare gates lie within 20 um of the configuration registers
==============  ==========================================================================================

The chain check exempts a scan flop that is on no chain only while its D, SI and SE are on nets that a
``TIELO`` alone drives. Any other flop off the chains fails it. A used spare flop must be stitched into a
chain with its SE driven from ``scan_en``, as every other flop is. The check fails on a used spare flop
that is on no chain, and on one that is stitched with its SE still on the tie net. Every spare flop on a
chain is printed with the elements before and after it. On the placed database, ``check_setup`` runs in
each mode at both levels and fails on an unclocked register. A spare flop whose clock pin was taken off
failed it once.

The ECO's check takes the settings of ``make check-top-floorplan`` with these changes:

====================  ==================================================================================
Variable              Value
====================  ==================================================================================
``CHECK_DEF``         ``build/srch_top_eco/final/srch_top_eco.def``
``CHECK_LIMITS``      ``signoff/srch_top.limits.toml``, since the ECO keeps the top's limits
``CHECK_RTL_LIST``    ``build/srch_top_eco/src/top.f``, the patched RTL, for the synchronizer names
``CHECK_SPARE_USED``  the number of spare cells that the ECO connects
``CHECK_KEY``         ``srch_top_eco_check_floorplan``, the prefix of the ECO's entries in the pending list
====================  ==================================================================================

Planted faults in the sign-off configurations, each seen to fail: ``spare_group_removed``,
``spare_in_sram_halo``, ``spare_not_fixed``, ``spare_input_floating`` and ``spare_flop_used_off_chain`` in
the slice, and ``band_spare_group_removed``, ``channel_spare_group_removed``, ``top_spare_not_fixed`` and
``top_spare_flop_used_off_chain`` at the top. Two modes of ``scripts/faults/damage.tcl`` damage a layout
that has a stitched spare flop. ``unstitch-spare-flop`` takes the first one off its chain again, with the
next flop's SI back on the net of the spare's SI and the spare's SI and SE on its tie net, and leaves its
D live. ``tie-spare-flop-enable`` moves its SE to the tie net. Both must fail the chain check.

Before the ECO's layout existed, the rules were tried on a test layout made from the final database of
release 1.2. In it ``spare_x02y00_flop_0`` (clock ``clknet_leaf_30_clk``) is stitched between
``u_ctl_cdc.held_read_data[6]`` and ``u_ctl_cdc.held_read_data[14]``, with its SE on the enable net of
the latter, and its D is driven through ``spare_x02y00_nand2_1`` and ``spare_x02y00_inv_2`` from live
nets.

==============================  ========  =========================================================
Layout                          Result    Figures
==============================  ========  =========================================================
top, placed DEF of 1.2          pass      chains 32 to 35 of 2121, 2121, 2121 and 80 flops, 68
                                          flops tied off, 0 of 852 spares used
slice, placed DEF of 1.2        pass      chains of 1372, 1372, 1372 and 1373 flops, 116 tied off,
                                          0 of 1044 spares used
top, final DEF of 1.2           pass      chains and spare counts as the placed DEF
test layout, 3 used             pass      chain 32 of 2122 flops, 67 tied off, 3 of 852 used in
                                          group ``x02y00``, 2 of the 112 gates near the registers
test layout, none declared      fail      ``3 spare cells are used, CHECK_SPARE_USED gives 0``
``unstitch-spare-flop``         fail      ``used spare flop spare_x02y00_flop_0 is on no chain (D
                                          not tied low)``, chain 32 back to 2121
``tie-spare-flop-enable``       fail      ``spare_x02y00_flop_0 is on chain 32 with its SE tied low``
==============================  ========  =========================================================

The other figures of the release layouts (distances, ties, fan-out and the gates near the registers) are
unchanged from release 1.2. ``scripts/scan_chains.py``, which traces the chains for ``make scan-shift-top``,
needed no change. It traces the test layout's chain 32 with 2122 flops and not inverted, because the spare
flop's QN adds one inversion, and the shift testbench takes each chain's inversion from the trace.

Release 1.3
-----------

Release 1.3 adds ``LIST_TRUNCATED`` (``STATUS`` bit 14) at the top, and the slice is unchanged. The
locked ``rtl/``, ``tb/`` and ``tests/cases/`` stay those of release 1.2. ``make eco-source`` copies them and
``tests/extra/`` to ``build/srch_top_eco/src/``, applies ``eco/rtl.patch`` and ``eco/tb.patch``, and copies
``eco/cases/*.case`` over the copied cases. ``designs/srch_top_eco.json`` and ``signoff/srch_top_eco.toml``
name the copy. The sign-off command starts every run in the project's root, where the locked testbench
would open the cases of release 1.2, so the testbench copy opens
``build/srch_top_eco/src/tests/cases/NAME.case``.

Model and cases
~~~~~~~~~~~~~~~

``SrchModel(release)`` takes ``"1.2"``, the default, or ``"1.3"``. In release 1.3 ``status()`` shows
``LIST_TRUNCATED`` from the end of a search with more than 16 candidates until the next accepted start or
main reset. In the readout of such a search the bit is left out of the mask, because the cycle of the 17th
offer is not fixed at the ports. It is checked again once the scenario has polled ``PHASE`` 3, which the
scenario reports with ``readout_done()``.

``python3 model/make_cases.py --release 1.3`` writes into ``eco/cases/`` every case that differs from its
release 1.2 file, with the option in its first line, and deletes those that do not. Without the option the
script writes ``tests/cases/`` and ``tests/extra/`` again byte for byte. Every case that reads ``STATUS``
after a search with more than 16 candidates changes, which is eleven of the twelve cases of the design
bench and ``two_periods``. ``reset_sweep`` runs no search. In ``registers`` the read in the readout leaves
bit 14 open. The release 1.3 ``two_periods`` stands with the other cases of the copy, so its extra bench
runs it as ``+test=two_periods``.

The sign-off command takes at most twelve runs of the design bench, so the new steps extend ``limits``
instead of making a run of their own. In release 1.3 the run continues after its release 1.2 steps:

===================================================  ===================================================
Step                                                 ``LIST_TRUNCATED`` read
===================================================  ===================================================
search with exactly 16 candidates, ``cand_ready``    0 in the readout, 0 after the status word
low until the readout has been seen                  (``LIST_COUNT`` 16)
search with exactly 17 candidates                    1 in the list phase, 1 after the status word
accepted start of a search over 64 positions at      0 in the accumulate phase
``THRESHOLD`` 0 (3,066 candidates)
16 back-to-back reads in the readout                 open
start written in the readout                         open, with ``START_REFUSED`` set
end of that search                                   1 in the list phase, 1 after the status word and
                                                     after a write of 1 to bits 14 and 7:4
main reset                                           0
===================================================  ===================================================

For the first two searches the threshold lies between the 16th and 17th largest accumulator values, or the
17th and 18th. The generator fails unless the search has exactly that many candidates.

Offer and read checks
~~~~~~~~~~~~~~~~~~~~~

The extra bench ``list_truncated_tb`` (``tests/extra/list_truncated_tb.sv`` in the copy, added by
``eco/tb.patch``) holds the testbench as ``bench`` and binds two monitors into the design. The design bench
may not reach inside the design, so these checks stand in an extra bench. They are:

- no cycle has an offer to the list (``u_rank.insert``) together with its clear (``u_rank.clear``, an
  accepted start). This is finding R4 of the release 1.3 review (design review, section "Review of the
  status bit in metal only (release 1.3)"). The interface note states that the two never meet.
- every ``STATUS`` read whose request reaches the pins in the cycle of the first offer to the full list or
  later shows ``LIST_TRUNCATED``, until the next clear (the interface note's rule, count 0).

The monitor on the list is bound to ``top_rank`` and the one on the register port to ``top_ctl_cdc``. A
mutant run flattens the top and keeps only cells and macros, so there the monitors bind to nothing and the
runs check what the testbench checks. The extra bench runs ``limits``, ``registers`` and ``backpressure``.

The testbench prints every read within 64 cycles of an offer, with the cycles from its request to the load
of ``STATUS`` into the held read data. It raises each request at a falling edge of ``ctl_clk``, so it sees
loads 4 to 9 cycles after the request, never the two-cycle minimum from which the interface note derives
its count. The closest reads in the three runs agree with that derivation:

=================================  =========================  ===========
Request after the offer (cycles)   Load after the request     Bit read
=================================  =========================  ===========
-7                                 4                          0
-2                                 4                          1
15                                 9                          1
16                                 4                          1
=================================  =========================  ===========

Both checks were seen to fail on a copy of the patched RTL with a planted fault, and to pass without it.
The faults are ``eco/faults/*.patch``, applied with ``patch -p1`` to a copy of ``build/srch_top_eco/src``
(``make eco-source`` applies only ``eco/*.patch``).

==========================================  ==================================================================
Fault                                       ``limits`` in ``list_truncated_tb``
==========================================  ==================================================================
``start_while_busy``, a start taken while   fails at cycle 108,741, at the start written in the readout:
busy                                        "an offer reached the list in the cycle of its clear". The
                                            four-state simulator stops there too.
``truncated_at_list_end``, the bit loaded   fails at cycle 95,312, in the poll of the list phase after the
into ``STATUS`` when the status word        search with 17 candidates: "read of STATUS requested 16 cycles
moves, as ``SATURATED`` is                  after an offer to the full list shows LIST_TRUNCATED clear"
==========================================  ==================================================================

Runs
~~~~

The figures come from ``signoff run signoff/srch_top_eco.toml -j 4 --only lock,design,bench`` and ``--only
mutants,coverage``, and from ``signoff run signoff/srch_top.toml --only bench`` on release 1.2. The reports
are in ``build/eco_function/bench``, ``build/eco_function/mutants`` and ``build/eco_function/base_bench``.

==========================  ===========================================================================
Check                       Result
==========================  ===========================================================================
lock, design                pass, twelve runs in the design bench
bench, release 1.3          12 of 12 runs pass, 1,245,225 cycles (``limits`` 120,295), 21.3 s of
                            simulation
bench, release 1.2          12 of 12 runs pass, with the cycles of section "Runs" (``limits`` 81,618)
lines covered               100%, 900 of 900 (895 in release 1.2)
branches covered            100%, 371 of 371 (368 in release 1.2)
mutants, all                27 of 30 caught, bar 26
mutants, control            19 of 20 caught and 2 more proved equivalent, bar 14
==========================  ===========================================================================

The coverage and mutant figures are those of the design bench alone, which binds at a release. The draw
holds no mutant of the new logic, and its four survivors are those of release 1.2 (section "Survivors").
The mutants of the new logic below were made by hand in copies of the patched RTL and run with
``list_truncated_tb`` on every case of the design bench and ``two_periods``.

======================================================  ====================================================
Mutant                                                  Caught by
======================================================  ====================================================
``list_truncated`` never set                            12 of 13 runs (all but ``reset_sweep``)
set by any offer (``entry_valid[15]`` stuck at 1)       ``limits`` (search with 16 candidates) and
                                                        ``long_window`` (list of 9 entries)
set by a full list without an offer (``insert`` at 1)   ``limits`` (search with 16 candidates)
set by an offer to 15 entries (``entry_valid[14]``)     ``limits`` (search with 16 candidates)
clear by a start lost                                   ``freq_rule``, ``limits`` and ``resets``
clear by the main reset lost                            ``limits`` and ``resets``
bit 14 of ``STATUS`` inverted                           13 of 13 runs
set before clear (priority swapped)                     survives every run
======================================================  ====================================================

The swapped priority changes the flop only in a cycle with both an offer to the full list and a clear,
which no input can make (review finding R4 of release 1.3). The monitor on the list checks in every cycle
of the RTL runs that such a cycle never comes.

Release 2.0
-----------

Release 2.0 runs ``clk`` at 0.8138 ns (1,228.8 MHz), and the front end sends a sample every 160 cycles.
``ctl_clk`` stays at 4.069 ns, exactly five ``clk`` cycles. The fold put ``LIST_TRUNCATED`` into ``rtl/``
and the cases of release 1.3 into ``tests/cases/``, so the bench of release 1.3 runs on the project's own
files. The sign-off command adds ``+period_ns=0.8138`` to every run of both configurations.

Cadence
~~~~~~~

Three benches take the cadence as plusargs. The defaults are the 1.x values, so a run without them is the
run of release 1.3.

====================  ================  =======  =========================================================
Bench                 Plusarg           Default  Effect
====================  ================  =======  =========================================================
``srch_tb``           ``+slot=N``       144      ``clk`` cycles from one sample of the case to the next,
                                                 for the grid of ``G`` and the wait after the last sample
``top_netlist_tb``    ``+period_ns=T``  0.904    ``clk`` period, with ``ctl_clk`` at 4.069 ns
``slice_reset_tb``    ``+period_ns=T``  0.904    ``clk`` period
====================  ================  =======  =========================================================

We checked that the change alone changes no run. The testbench and the two extra benches built on it
were compiled with Verilator from the sign-off command's sources and models, before and after the
change, and run at ``+period_ns=0.8138``, at ``+period_ns=0.904`` and with no plusarg, without ``+slot``.
That is 13 cases three times, ``list_truncated_tb`` three times and ``sram_clock_tb`` four times. All 46
logs are the same line for line, the end time of each run included. ``make reset-x-slice``, ``make
reset-x-top`` and ``make broadcast-latency`` on the final netlists of release 1.3 print the same lines
before and after.

Runs at 144 and 160 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~

The design bench runs at 144 cycles a sample, faster than the front end. At 0.8138 ns its workload
gives ``bench_msps`` 8.531, the design's margin over 7.68 Msps, and its twelve runs take 25.8 s of
simulation (run bench20-top). Two extra runs of the top's configuration
take ``+slot=160``, the front end's rate. ``workload`` prints ``FIGURE msps`` 7.678, because the bench
rounds the half period to 0.407 ns, and the power record takes its windows from this run. The two runs
take 4.5 and 2.0 s in the coverage check of run cm20-top. The slice's configuration runs ``workload`` at
160 cycles too. Every case passes at both spacings in the Verilator
build above at 0.8138 ns, and the design bench of run bench20-top gives the same cycles at 144:

==================  ===========  ===========
Case                Cycles, 144  Cycles, 160
==================  ===========  ===========
``workload``        114,972      127,084
``registers``       76,539       83,627
``resets``          97,057       107,107
``reset_sweep``     32,994       33,010
``test_mode``       20,623       22,831
``backpressure``    57,570       63,314
``zero_input``      176,202      195,114
``limits``          120,872      133,640
``last_peak``       67,218       74,034
``ties``            117,906      130,354
``freq_rule``       101,754      112,394
``long_window``     270,546      299,954
``two_periods``     354,786      393,554
==================  ===========  ===========

Readout command and sample
~~~~~~~~~~~~~~~~~~~~~~~~~~

``top_seq`` loads its readout count in the cycle of the last in-window sample, and the command is due
``READOUT_DELAY`` (160) cycles later. At 160 cycles a sample the next sample reaches ``top_seq`` in that
same cycle, in every search. At 144 cycles the command left 16 cycles after a sample, so no 1.x run had
the two together. The launch register takes the sample, because the broadcast word selects a sample
first. ``command_sent`` is set only in a cycle without a sample, so the command stays requested and
leaves in the next cycle. The slices take the sample, which lies outside the window, and the readout
command one cycle later. No sample is lost and no list changes. The readout, and with it every offer to
the list, starts one cycle later than the count alone gives.

Three checks cover it:

- the model comparison of ``workload`` and ``backpressure`` at 160 cycles. A lost sample would move the
  NCOs and the window history of the next search, so only a run with a second search shows it.
  ``backpressure`` has two. ``workload`` has one, and it passes with the sample lost.
- the monitor that ``status_read_tb`` binds to ``top_seq``. In a cycle with both, the launched word must
  be the sample, and in the next cycle the command. It counts 4 meetings in the 4 searches at 160 cycles
  and none at 144.
- the planted fault ``readout_command_before_sample``, in which the command wins and the sample is
  dropped. ``backpressure`` at 160 cycles fails at list word 17 and ``status_read_tb`` at 160 cycles with
  "a sample met the readout command and was not launched". Every case passes with it at 144 cycles.

Netlist benches
~~~~~~~~~~~~~~~

``make reset-x-slice``, ``make reset-x-top`` and ``make broadcast-latency`` pass ``+period_ns`` from
``designs/srch_slice_1229.json`` (``NETSIM_PERIOD_NS``), and ``ctl_clk`` stays at 4.069 ns. Each run
prints the two periods after its result. On the final netlists of release 1.3 and on those of release
2.0 all three pass at 0.8138 ns, with a broadcast latency of 3 cycles at all eight slices. The planted
fault ``broadcast_late_at_slice_7`` fails at 0.8138 ns with "u_slice_7 takes 4 cycles". The scan shift
runs keep their 5.0 ns shift clock and need no plusarg.

``LIST_TRUNCATED`` read rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note says that a ``STATUS`` read whose request reaches the pins in the cycle of the first
offer to the full list, or later, shows ``LIST_TRUNCATED``. The testbench raises requests only at falling
edges of ``ctl_clk``, 4 to 9 cycles before the load of the read data, so the directed bench
``status_read_tb`` (``tests/extra/status_read_tb.sv``) drives ``srch_top`` itself.

- ``ctl_clk`` is made from ``clk`` at 1:5. It rises at a falling edge of ``clk`` and falls two cycles
  later. Before a timed read the bench holds it low until a rising edge falls in the middle of the chosen
  cycle.
- The read request rises a quarter cycle into that cycle, so ``ctl_clk`` takes it in the cycle in which it
  reaches the pins, the fastest crossing there is. The load follows at the third ``clk`` edge.
- Each search starts from a main reset, with ``WIN_LEN_M1`` 7, ``THRESHOLD`` 0 and the same samples from the
  strobe on, and lists 16 entries. The replicas are loaded once, since the main reset keeps them.
- The first offer to the full list comes 7 x slot + 160 + 83 cycles after the strobe, one cycle more at
  160 cycles a sample. Monitors bound to ``top_rank`` and ``top_ctl_cdc`` check the offer's cycle and the
  load's. A mutant run flattens the top, so there the bench takes the offer's cycle from that count.

The bench runs ``+slot=160`` and ``+slot=144`` in under 0.6 s each (run cm20-top), with one read in each
of four searches. Both give:

=================================  =========================  ====================  ==========
Request after the offer (cycles)   Load after the request     ``LIST_TRUNCATED``    Rule
=================================  =========================  ====================  ==========
-2                                 third ``clk`` edge         0                     open
-1                                 third ``clk`` edge         1                     open
0                                  third ``clk`` edge         1                     1
1                                  third ``clk`` edge         1                     1
=================================  =========================  ====================  ==========

The bench holds the design to these exact values, which is one cycle tighter than the rule, so a bit
that moves by one cycle either way fails. After each list ``STATUS`` must show the bit with
``LIST_COUNT`` 16. The faults below are patches in ``tests/faults/``.

=======================================  ==========================================================
Fault                                    Patch and result
=======================================  ==========================================================
``truncation_shown_one_cycle_late``      ``truncated_one_cycle_late.patch`` registers the bit once
                                         more before ``STATUS``. Fails at -1 with "read requested -1
                                         cycles after the offer shows LIST_TRUNCATED 0"
``truncation_shown_in_the_offer_cycle``  ``truncated_one_cycle_early.patch`` shows the offer in its
                                         own cycle. Fails at -2 with "read requested -2 cycles after the
                                         offer shows LIST_TRUNCATED 1"
=======================================  ==========================================================

The design bench passes with either fault. The bench check of the sign-off command runs the design
bench alone, so a fault with ``fails = "bench"`` is never caught by an extra bench (run probe_faults:
"no item of bench went from pass to fail"). The coverage check runs every extra bench but counts a
failing run as an error, not as a failed item. The three faults of this section therefore run ``signoff
run signoff/srch_top_1229.toml --only coverage`` as their command and name the failing run's message.
Run faults20b-top, a configuration with these three faults alone, passes all three in 525 s, with one
clean coverage run and one for each fault.

Main reset in the readout's scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface note (section "Resets") says that a main reset drops the search and the list. In the scan
of a readout, ``slice_detect`` sends each entry's roots over ``THRESHOLD`` one word at a time, and
``head_sent`` holds the roots of the head entry already sent until the entry leaves the buffer. The main
reset clears it. The locked cases assert the main reset in the accumulate phase, in the list phase and
around register transfers, never while a slice scans, and the bench's simulator starts every register at
zero. Without that reset (``rtl/slice_detect.sv``, line 193, ``head_sent <= 3'b000`` replaced by an
empty statement) the next search skips those roots in the first entry that the slice scans, which the
list at the ports of ``srch_top`` shows, but no earlier run has a head entry partly sent at a main reset:
such a copy passes every case of ``tests/cases/`` and ``two_periods`` at both spacings (run rr-m1 below).
The other extra benches, ``list_truncated_tb``, ``sram_clock_tb`` and ``status_read_tb``, were not run on
it.

The extra bench ``readout_reset`` (``tests/extra/readout_reset.case``, ``python3 model/make_cases.py
readout_reset``) runs in both configurations at 144 and at 160 cycles a sample. Twice it:

- runs a search of 64 positions in noise with ``THRESHOLD`` 0, so that every hypothesis has candidates at
  nearly every position, 97.7% and 99.4% of the entries with all three roots (3,048 and 3,066 candidate
  words),
- asserts the main reset for 32 cycles, 6 and then 9 samples after the window's last sample, while the
  slices scan, and reads ``STATUS``,
- writes ``FREQ_STEP`` 30 kHz, so that a burst on one hypothesis is nulled in the others, and runs a
  search of 64 positions with one root 0 PSS burst in the even hypothesis of every slice, at positions 8
  to 50, and ``THRESHOLD`` one below the weakest of the eight peaks. The first entry that each slice scans
  is its peak, with root 0 alone over ``THRESHOLD``, and the list holds exactly the eight peaks.

The generator fails unless each slice's first scanned entry has root 0 over ``THRESHOLD``, the search has
no more candidates than list entries, and each such entry is listed. When a slice takes such an entry
for partly sent, with root 0 or roots 0 and 1 sent, it has no root left to send, so it sends the root 2
word of that position in place of the peak, and the list changes.

Three Verilator builds of the sign-off command's sources for ``srch_top`` with ``tb/srch_tb.sv`` ran the
case at ``+period_ns=0.8138``, at both spacings (runs rr-v1, rr-p1 and rr-m1):

===========================================  ================================  ==============================
Build                                        144 cycles a sample               160 cycles a sample
===========================================  ================================  ==============================
RTL as committed (rr-v1)                     BENCH PASS, 135,452 cycles,       BENCH PASS, 149,836 cycles,
                                             1.7 s                             2.0 s
copy that prints, at each main reset, every  both resets in the scan of all    both resets in the scan of all
slice's readout phase and ``head_sent``      eight slices; entries partly      eight slices; entries partly
(rr-p1)                                      sent in slices 1, 3, 4 and 7,     sent in slices 1, 3, 4 and 7,
                                             then 1, 2 and 5                   then 1, 2 and 5
copy without the reset of ``head_sent``      fails at list word 0 of the       the same; the 12 locked cases
(rr-m1)                                      first check: hypothesis 10 at     and ``two_periods`` pass at
                                             position 38 (metric 15,490)       both spacings
                                             where hypothesis 8 at position
                                             32 (metric 16,872) is expected
===========================================  ================================  ==============================

Slice 4 held root 0 of an entry as sent at the first reset, so the peak of hypothesis 8, its first entry
in the check search, lost its only root. The planted fault ``head_sent_reset_lost``
(``tests/faults/head_sent_reset_lost.patch``) makes the same copy in the top's faults check and runs the
coverage check, which runs every extra bench, on it; it is caught in run p5b. The sign-off command's
gatesim check runs the design bench alone, so it does not run the case. The gate-level benches that it
built in run p5 pass it at both levels, on the synthesized and the final netlists, from seeds 1 to 3 and
from all ones, at both spacings (run gl-rr, 32 runs, ``runs/readout_reset.rst``).

The reset's place in the scan follows from the timing of the readout, which the case does not see: a
later change that moved the scan by some hundred cycles could leave no entry partly sent at either reset,
and the run would then pass on such a copy too. The case has two resets for that reason. The printing
copy of rr-p1 is not in the project, and no check of the project sees where the resets land. The run is an
extra bench because the design bench already
holds the twelve runs that the sign-off command takes and ``tests/cases/`` holds the locked cases, so it
counts for coverage and mutants but not at a release.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Runs cm20-slice and cm20-top (``--only coverage,mutants`` with every extra bench) covered 100% of the
lines and branches at both levels on the folded RTL: 481 lines and 196 branches in the slice, 900 and 371
at the top. The slice catches 27 of 30 mutants over all modules and 18 of 20 in control logic, the top 27
of 30 and 19 of 20, with 2 more proved equivalent. The sign-off runs of p3 repeated both on the RTL
frozen with the divider's extra stage: 100% of 481 lines and 196 branches in the slice and of 907 and 366
at the top, and the same mutant figures and survivors. Every catch is made by the design bench, but for the bank 2 clock gate of
the slice, which ``sram_clock_tb`` catches as before. The survivors are those of section "Survivors", by
module:

==================  ===================================================================================
Module              Survivors
==================  ===================================================================================
``slice_align``     ``coarse_load`` with ``slot_cycle[1:0] == 2'b10`` stuck at 1, ``fine_load`` with
                    ``slot_lanes`` stuck at 1 (slice, all)
``slice_derot``     ``u_cg_increment.enable`` stuck at 1 (slice, all; top in ``u_slice_3``, control)
``slice_mean``      ``update_valid`` with ``result_valid`` inverted (slice, control)
``slice_replica``   reset of ``store_enable`` lost (slice, control)
``slice_ctrl``      ``frequency_base[8]`` inverted in ``u_slice_0`` (top, all)
``top_norm``        clock pin of ``g_hypothesis[12].g_root[1].u_cg_sum.u_icg`` inverted, ``g_step[5].zero``
                    stuck at 0 (top, all)
==================  ===================================================================================

The draws hold no mutant of ``top_seq``'s launch or of ``LIST_TRUNCATED``, so the new runs catch none of
their own. With ``readout_reset`` among the extra benches, runs fn-rr-slice and fn-rr-top (``make
ci-slice-function`` and ``make ci-top-function`` at 812a727) give the same coverage (481 and 196 in the
slice, 907 and 366 at the top, 100% each) and the same mutant figures and survivors. Neither draw holds
the lost reset of ``head_sent``, so the sign-off command's mutant check does not show the new run's
catch; the planted fault ``head_sent_reset_lost`` does. The top's coverage check took 186 s and its mutant check 965 s, the slice's 114 s and 540 s.

Readings of the interface note
------------------------------

Where the interface note leaves a point open, the bench takes the reading below or keeps out of the case.

- A strobe on the last sample of a window (``WIN_OFFSET`` 0 and more than one position) may count as
  inside the window. No case has one. The model ignores it.
- A strobe between the last window of a search and the readout command may be in the accumulate phase.
  No case has one.
- ``PHASE`` between the last in-window sample and the readout command, ``PERIOD`` between two windows,
  ``LIST_COUNT`` while busy, and ``SATURATED`` in readout and list are not checked.
- A start, like a write of ``FREQ_BASE``, applies from the first sample that reaches the pins after its
  acknowledge. The cases keep a sample, often a strobe, at least one slot after it.
- A ``STATUS`` read issued 24 cycles after a sample shows that sample's effect.
- A sample dropped during a main reset (at E2) does not set ``SAMPLE_OVERRUN``.
- A write of 0 to ``CTRL``, or of any value to ``ID``, while busy sets no flag.
- An acknowledge already crossing when a reset is asserted, or already on ``ctl_ack``, belongs to a
  finished request. The main reset sweeps see such an acknowledge during the reset.
- ``cand_valid`` "low from the first edge of the reset" is read as low after the first edge at which
  ``rst_n`` is sampled low.

Not covered
-----------

- A W1C write in the same cycle as the event that sets the bit, because the port gives no cycle control
  across the crossing.
- A sample that arrives while a ``FREQ_*`` write is crossing, whose setting is left open.
- ``test_mode`` in functional operation beyond the release of each reset (run ``test_mode``). With the
  clock gates open, configuration registers load every cycle, so the bench checks no search there.
- Capture cycles in scan.
- ``WIN_OFFSET`` above 0x12F and more than one period at 1,024 positions, for run time.
- The readout bound of the interface note. The bench allows each list 1,000 cycles, four per window
  position, two per candidate and the list at the ``cand_ready`` rate before its next timed step, which is
  more than the bound. A design that misses the bound by less passes, and one that takes longer fails with
  "script late".

Running
-------

From the repository root, with the build folder outside the repository:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module srch_tb -f rtl/slice.f -f rtl/top.f sim/*.sv \
       -f tb/tb.f --Mdir build/verif/obj -o srch_tb
   build/verif/obj/srch_tb +test=workload +period_ns=0.904

The last line of a passing run is ``BENCH PASS``. The cases are regenerated with
``python3 model/make_cases.py``.
