FOLIGNO-SRCH specification
==========================

FOLIGNO-SRCH is the PSS search engine of a handset modem. It takes two receive antennas from the digital
front end at 7.68 Msps, derotates them for 16 frequency hypotheses 5 kHz apart, correlates every
hypothesis against the time-domain replicas of the three NR PSS roots, accumulates the correlation power
per window position over 1 to 64 SSB periods, and returns the 16 positions with the highest power
relative to their own window's mean. Release 2.0 is built in ASAP7 at 1,228.8 MHz (813.8 ps) as two levels:
the correlator slice ``srch_slice``, hardened once and placed eight times, and the top ``srch_top``, which
holds the top logic and the eight slice instances ``u_slice_0`` to ``u_slice_7``. Releases 1.0 to 1.3 ran
the same design at 1,105.92 MHz (904 ps), and figures of theirs below say so.

Ports, registers and word formats are in the interface note (FOLIGNO-SRCH interface). This document gives
the function bit by bit, the structure, and the derivation of sizes, budgets and margins.

Clocks and modes
----------------

=============  ============  ===========  =========================================================
Clock          Frequency     Period       Domain
=============  ============  ===========  =========================================================
``clk``        1,228.80 MHz  813.8 ps     everything but the control side of the register port
``ctl_clk``    245.76 MHz    4,069 ps     the register port and its half of the crossing
=============  ============  ===========  =========================================================

The main clock is 160 times the sample rate, so the front end sends a sample every 160 cycles. The
ingress spacing check keeps its slot of 144 cycles: a sample 144 or more cycles after the last one is
taken, and the slice's schedule fits in 144 cycles, so the design also carries samples faster than the
front end's rate. Releases 1.0 to 1.3 ran ``clk`` at 1,105.92 MHz (904 ps), exactly 144 cycles a sample.
``ctl_clk`` is five ``clk`` cycles in release 2.0, but the two clocks stay asynchronous. The only crossing is the register port handshake in ``top_ctl_cdc``.

The design has two modes. In ``func`` both clocks run as above and ``scan_en`` and ``test_mode`` are 0. In
``shift`` both clock ports carry the 200 MHz scan clock (5.0 ns) under the same clock names, and
``scan_en`` and ``test_mode`` are 1. Chains never mix ``clk`` and ``ctl_clk`` flops.

Timing is closed at SS, 0.63 V, 100 C with 5% OCV for setup and at FF for hold, with 27 ps setup and 8 ps
hold uncertainty. The SRAMs have only a typical view and are timed with a 10% derate, so every figure that
rests on an SRAM path is an estimate.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous and active low. Each goes through a ``reset_sync`` (two flops
with asynchronous clear, the only such flops in the design, because no ASAP7 scan flop has one) and then a
plain reset register. Every other register that needs a reset takes it synchronously from that register.
In ``test_mode`` the synchronizer output is replaced by the pin. The main domain's reset register drives
the ``rst_n`` port of all eight slices, so every slice leaves reset in the same cycle. Each slice registers
its ``rst_n`` once at the pin, which keeps the slice's reset tree inside its own timing budget.

The synchronizer output itself, which falls at once when a reset is asserted, also clears the output
valid of the candidate port and both sides of the register port handshake at the first edge of the reset.
Release always waits for the reset register. The slice's copies of ``THRESHOLD``, ``FREQ_BASE`` and
``FREQ_STEP`` reset to the register reset values, because the top sends no configuration word after a
reset.

A register behind a clock gate resets through its D input only while its clock runs, so ``clock_gate``
forces its enable while its domain's reset is asserted. The minimum lengths cover that gate's latch.

Minimum lengths:

- ``rst_n``: 32 ``clk`` cycles. Two cycles are spent in the synchronizer and one in the reset register;
  the rest covers the round trip of the register port handshake (acknowledge to the control side, two
  ``ctl_clk`` stages, request back, three ``clk`` stages, about 21 ``clk`` cycles), so that a request whose
  acknowledge reached the control side just before the reset is never performed a second time.
- ``ctl_rst_n``: 8 ``ctl_clk`` cycles. This covers the main side seeing the request fall and dropping its
  acknowledge, and that acknowledge reaching the control side's synchronizer, about three ``ctl_clk``
  cycles. The acknowledge synchronizer is not reset, so the control side never mistakes a stale
  acknowledge for a new one.

What each reset alone does, and what a register transfer that meets one sees, is given in the interface
note, section "Resets".

Data formats
------------

==========================  ================  ==============================================================
Quantity                    Format            Notes
==========================  ================  ==============================================================
front end sample            s12 I and Q       two antennas
NCO phase                   u32               one per hypothesis, increment per sample
NCO angle                   u8                phase bits 31:24, 256 steps per turn
sine and cosine             s8                round(127 sin(2 pi a / 256)), half away from zero
derotated sample            s8 I and Q        rounded half up, saturated; the window format
replica tap                 s3 I and Q        -4 to 3
tap product                 s12               real and imaginary part (up to 1,024)
correlation                 s20 I and Q       exact sum of 256 tap products
power of one antenna        u22               (I^2 + Q^2) >> 16
power of a correlation      u23               sum over the two antennas
accumulator                 u21               saturating at 2,097,151
window sum                  u31               sum of a window's final accumulator values
normalized metric           u11.10            floor(power x length x 1024 / window sum)
==========================  ================  ==============================================================

Signal processing
-----------------

Slice s handles hypotheses h = 2s + l for l = 0 and 1. All arithmetic below is exact integer arithmetic
on two's complement values; ``>>`` is an arithmetic shift to the right (floor).

Derotation
~~~~~~~~~~

Each hypothesis has a 32-bit phase accumulator, set to 0 by reset and by every write to ``FREQ_BASE`` or
``FREQ_STEP``. Its increment is inc = FREQ_BASE + h x FREQ_STEP, modulo 2\ :sup:`32`. For each sample that
the slice takes, in order, and for each of its two hypotheses:

1. a = phase[31:24]; C = T[(a + 64) mod 256]; S = T[a], where T[a] = round(127 sin(2 pi a / 256)) rounded
   half away from zero. T is stored as its first quarter Q[0..64] = 0, 3, 6, 9, 12, 16, 19, 22, 25, 28, 31,
   34, 37, 40, 43, 46, 49, 51, 54, 57, 60, 63, 65, 68, 71, 73, 76, 78, 81, 83, 85, 88, 90, 92, 94, 96, 98,
   100, 102, 104, 106, 107, 109, 111, 112, 113, 115, 116, 117, 118, 120, 121, 122, 122, 123, 124, 125,
   125, 126, 126, 126, 127, 127, 127, 127, with T[a] = Q[a] for a <= 64, Q[128 - a] for 64 < a <= 128,
   -Q[a - 128] for 128 < a <= 192 and -Q[256 - a] above.
2. For each antenna, with x = xi + j xq the front end sample: yi = xi C + xq S and yq = xq C - xi S, that
   is x multiplied by exp(-j 2 pi a / 256) at a scale of 127.
3. Each part is rounded to the window format: sat8((y + 1024) >> 11), where sat8 limits to -128 .. 127.
4. phase = phase + inc, modulo 2\ :sup:`32`.

Window store
~~~~~~~~~~~~

The slice keeps the last 256 derotated samples of each of its four streams (two hypotheses times two
antennas) in a circular buffer. A sample counter n, set to 0 by reset, counts the samples taken; sample n
goes to buffer index m = n mod 256. Until it is written after a reset, every buffer entry reads as 0, so
history from before the reset never reaches a correlation.

Correlation
~~~~~~~~~~~

For the sample just written, with index n, each stream x and each root r with replica c_r[0..255] give

    corr = sum over k = 0..255 of x[n - 255 + k] * conj(c_r[k])

with tap products (xi ci + xq cq) + j (xq ci - xi cq). In terms of buffer indices this is a circular
correlation: with b = (n + 1) mod 256, corr = sum over m of buf[m] * conj(c_r[(m - b) mod 256]). The
lanes read the buffer in fixed, word-aligned order and the replica is rotated by b instead. Entries of
the buffer that were never written since reset count as 0.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

For each hypothesis and root, the power is P = ((I0^2 + Q0^2) >> 16) + ((I1^2 + Q1^2) >> 16) over the
two antennas' correlations. For an in-window sample at position p, the accumulator of (h, r, p) becomes
min(P, 2,097,151) in the first period and min(A + P, 2,097,151) in later ones, where A is its value so
far. A clipped result marks the slice as saturated for this search; the mark is cleared by the in-window
sample of position 0 in the first period.

In the last period each slice also forms, for each of its hypotheses and roots, the window sum: the sum
of the accumulator values that the last period writes, over all positions of the window. It fits in 31
bits because 1,024 x 2,097,151 < 2\ :sup:`31`.

Coarse threshold
~~~~~~~~~~~~~~~~

A position is a candidate when its final accumulator value exceeds ``THRESHOLD``. Each candidate is one
(hypothesis, root, position) triple, so one position can give up to three.

Normalization and ranking
~~~~~~~~~~~~~~~~~~~~~~~~~

The top normalizes each candidate by the mean of its own hypothesis and root:

    metric = floor(power x L x 1024 / sum), or 0 when sum = 0,

where L is the window length (1 to 1,024) and sum the window sum. This is the ratio of the power to the
window's mean power with 10 fraction bits. Because the candidate's own power is one of the terms of its
sum, the metric is at most L x 1024 = 2\ :sup:`20`, so 21 bits hold it.

The list keeps the 16 best candidates of the search by the key (metric, then lower hypothesis, then lower
root, then lower position). The key is unique for every candidate, so the list does not depend on the
order in which candidates arrive from the slices.

Search phases
-------------

A search runs in three phases.

Accumulate
    After a start, each accepted strobe opens one period (see the interface note, section "Search", for
    which strobes are accepted). The window of period k is the L samples starting WIN_OFFSET samples after
    the strobe sample. Each of those samples is broadcast with its position, and the flags first period
    (k = 0) and last period (k = PERIODS_M1). Every slice correlates it and updates its accumulators. Other
    samples are still written to the window stores, and the lanes are idle for them.

Readout
    160 cycles after the last in-window sample of the last period was broadcast, ``top_seq`` broadcasts the
    readout command. Every slice has finished that sample's accumulation by then, because a slot is
    complete within 144 cycles of the sample word's arrival. Each slice then sends its six window sums,
    every candidate, and an end word on its own result link. A readout can stall on ``ready``; the
    accumulators are idle until the next search.

List
    The end words travel through ``top_norm`` and ``top_rank`` in order with the candidates. When the
    eighth end word has left ``top_rank``, every candidate of the search has been inserted, and ``top_cand``
    sends the list and the status word. The search ends when the status word moves.

A start is accepted only when no search is busy, so a new search never meets a list that is still held
back by ``cand_ready``. Configuration writes are refused while busy, so a replica write never competes
with the lanes for the replica store and a search always uses one set of settings.

After a write to ``FREQ_BASE`` or ``FREQ_STEP`` the NCOs restart and ``top_seq`` ignores strobes until 255
samples have been taken at the new setting. Every window position therefore correlates 256 samples
derotated at one frequency.

Slice
-----

Units
~~~~~

==================  ========================================================================================
Unit                Function
==================  ========================================================================================
``slice_lanes``     32 complex multiply-accumulate lanes (s8 sample x s3 replica), adder tree, pass accumulation
``slice_align``     rotates the replica to the correlation offset b of the current sample
``slice_window``    window store on two 64x256 SRAMs, read-merge-write of each new sample, lane read schedule
``slice_replica``   replica store on one 64x256 SRAM, written by configuration words
``slice_derot``     one NCO per hypothesis and a shared complex multiplier, rounding to the window format
``slice_power``     power of each correlation and the sum over the two antennas
``slice_accum``     read-add-saturate-write on eight 256x64 SRAMs, first-period write
``slice_mean``      window sums of the last period, one per hypothesis and root
``slice_detect``    readout: coarse threshold, sum, candidate and end words, the own link's output stage
``slice_ctrl``      broadcast input register at the pins, word decode, configuration registers, slot schedule
``srch_slice``      units, feedthroughs, SRAM, clock-gate and scan wiring
==================  ========================================================================================

Memories
~~~~~~~~

========  =====  ===================  =============  =======================================================
Role      Count  Macro                Size (um)      Contents
========  =====  ===================  =============  =======================================================
window    2      ``fakeram7_64x256``  33.25 x 46.8   stream q = 2l + antenna, block j = 0..7: address 8q + j;
                                                     SRAM 0 holds buffer entries 32j to 32j+15, SRAM 1 32j+16
                                                     to 32j+31, entry e in bits 16(e mod 16)+15 to 16(e mod 16)
                                                     with I in the low byte; addresses 32 to 63 unused
replica   1      ``fakeram7_64x256``  33.25 x 46.8   root r, word i = 0..7 at address 8r + i, taps 32i to 32i+31,
                                                     tap 32i + t in bits 6t+5 to 6t (I low); bits 255:192 unused
accum     8      ``fakeram_256x64``   16.72 x 42.0   SRAM 4l + p[9:8], address p[7:0]; root r in bits
                                                     21r+20 to 21r; bit 63 unused
========  =====  ===================  =============  =======================================================

Each macro sits behind a wrapper (``sram_64x256``, ``sram_256x64``). The macros have no write mask, so a
window or replica write is a read, a merge and a write. Neither stock simulation model serves:
``fakeram7_64x256`` ships none, and ``fakeram_256x64``'s ORs each write into the old word. The project's
models make a write replace the word and a read return the word as it was before the edge; the output
holds while chip enable is low. Every simulation uses them.

The window's never-written rule is kept by a flag per window word (64 flags, cleared by reset, set by the
word's first write). A read of an unflagged word returns zeros. This gives the zero history of the
specification from the first cycle after reset, where clearing 32 addresses would take the first slot's
write time.

Slot schedule and the choice of LANES
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample needs 12 correlations (2 hypotheses x 3 roots x 2 antennas) of 256 taps, 3,072 complex
multiply-accumulates. The window stores deliver at most 512 bits a cycle, which is 32 samples. The
window writes cost 8 cycles of the two window SRAMs (four reads and four writes of 16-bit entries into
256-bit words). Candidate values of ``LANES`` in the accepted range:

=======  =============================================  =========  ============  ==================================
LANES    Passes                                         Lane       Window SRAM   Verdict
                                                        cycles     cycles
=======  =============================================  =========  ============  ==================================
24       12 x ceil(256/24) = 12 x 11                    132        140           fits by 4 cycles, a third of the
                                                                                 lanes idle in every 11th pass,
                                                                                 blocks straddle SRAM words
32       12 x 8, blocks of 32 aligned to SRAM words     96         104           fits with 40 cycles to spare
36, 39   3 roots x 12 or 13 samples, reads reused       88, 80     96, 88        blocks straddle SRAM words, the
                                                                                 last pass of each stream idles
40       12 x 7                                         84         92            needs 640 bits a cycle
=======  =============================================  =========  ============  ==================================

Only 32 fills every lane in every pass with aligned reads inside the read bandwidth, so ``LANES`` is 32.
The first synthesis' cell count is compared with the 25,000-cell estimate under "Size".

Slot at LANES = 32, counted from the cycle in which the sample word is in the slice's broadcast input
register (cycle 0):

==============  ========================================================================================
Cycles          Work
==============  ========================================================================================
2               accumulator reads of both hypotheses (later periods)
1 to 9          derotation of the four streams on the shared multiplier
4 to 13         window writes: reads at 4, 5, 9, 10 and writes at 7, 8, 12, 13, on the SRAM that holds
                entry n mod 256
14 to 109       96 lane cycles: roots r = 0, 1, 2; blocks j = 0..7; streams q = 0..3 (innermost). Each
                cycle reads window address 8q + j from both SRAMs (512 bits). The replica segment for
                (r, j) is rotated once and serves four cycles. Root r needs nine replica words, read at
                cycle 10 + 32r and 11 + 4g into a 64-tap register.
49 to 121       correlations of root r leave the lanes at 49 + 32r to 52 + 32r; powers follow six cycles
                later
123             accumulator writes of both hypotheses
124             window-sum update; 20 cycles of the slot are spare
==============  ========================================================================================

The window read bandwidth used is 96 x 512 bits in 144 cycles (67% of the cycles). The replica store
is read 27 times a slot.

Release 2.0 adds no stage to the slice, so the schedule above stands and fits in 144 cycles. At the front
end's 160 cycles a sample, 36 cycles of each slot are spare.

Critical paths
~~~~~~~~~~~~~~

- Window read into alignment and the lanes. The SRAM output (218 ps access) is registered, the replica
  alignment has its own stage, and the multiplies and the adder tree take as many stages as placed timing
  needs.
- Accumulator read-modify-write: read data registered, add and saturate in a stage of its own, write back.
  An address is updated at most once per slot, so the pipeline needs no bypass.

Top
---

==================  ========================================================================================
Unit                Function
==================  ========================================================================================
``top_ingress``     input registers for the front end port, next to its pins, and the sample spacing check
``top_seq``         search sequencer; forms broadcast words and drives both column trunks from launch registers
``top_ctl_cdc``     four-phase request and acknowledge crossing from ``ctl_clk`` to ``clk``
``top_regs``        register file in the ``clk`` domain; slice settings leave as configuration words
``top_links``       eight result-link receivers and a round-robin arbiter, one word per cycle
``top_norm``        window-sum table and the pipelined divider, one candidate per cycle
``top_rank``        sorted list of 16, one insertion per cycle
``top_cand``        candidate port: list and status word
``srch_top``        units, ``u_slice_0`` to ``u_slice_7``, ties
==================  ========================================================================================

Synchronizers, clock gates and reset synchronizers sit behind the wrappers ``sync_cell``, ``clock_gate``
and ``reset_sync``. In the crossing only the request and acknowledge levels are reset. The held address,
write data and read data are not, so a transfer whose acknowledge has left completes with correct data
across a reset of either domain.

Normalizer
~~~~~~~~~~

``top_norm`` takes one word from the link arbiter per cycle and passes it to ``top_rank`` 13 cycles later,
in the order taken. A word taken in cycle n is offered to the list in cycle n + 13. Each stage has its own
clock gate, enabled by the valid bit that travels with the word.

=======  ===============================================================================================
Stage    Work
=======  ===============================================================================================
lookup   window sum read from the table of 48; power x L reduced to a sum word and a carry word
0        product added; quotient bit 20; three times the window sum
1 to 5   radix-4 steps that take in the ten low bits of the product, quotient bits 19 to 10
6 to 9   radix-4 steps, quotient bits 9 to 2
10, 11   radix-2 steps, quotient bits 1 and 0; the last keeps no remainder
=======  ===============================================================================================

A radix-4 step subtracts one, two and three times the window sum from the partial remainder in parallel,
so it holds a borrow chain of 34 bits and a three-way select. A radix-2 step holds a chain of 33 bits and
a two-way select. Up to release 1.3 a single radix-4 step resolved the last two quotient bits, and its
compare held the top's worst setup path (``g_step[9]`` to ``g_step[10]``). Release 2.0 gives each of those
bits a step of its own. The extra cycle of latency needs no change elsewhere. Candidates and the list
have no latency bound, the end words pass through the same stages, and ``LIST_TRUNCATED`` is timed from
the offer, which comes after the divider.

Size
----

The first synthesis at ``LANES`` = 32 (RVT, LVT and SLVT cells, SS corner) gave these counts:

==============  ========  =========  =====================  ===============================================
Level           Cells     Registers  Standard-cell area     Compared with the plan
==============  ========  =========  =====================  ===============================================
``srch_slice``  25,068    5,489      3,556 um2              25,000 estimated
``srch_top``    about     6,442      about 3,300 um2        14,000 estimated; corrected to 19,000
                19,000
==============  ========  =========  =====================  ===============================================

The slice lands on its estimate, so ``LANES`` stays at 32. The lanes take 10,000 of its cells, the
derotator 3,200, the accumulator 2,100 and the window store 2,000. The top's estimate left out the
specified storage: the table of 48 window sums with its read multiplexer (about 3,000 cells), the divider
of one candidate per cycle (about 6,000), the eight link queues (1,568 flops) and the list of 16 (944 flops
and 16 comparators). The planned top size is corrected to 19,000 cells, which is inside the specification's
limit for the level.

The slice's core is sized from the netlist after the scan swap, whose standard cells take 4,190 um2 beside
10,286 um2 of macros. At 54% utilization at start the core needs 26,807 um2. With the 582 rows
(157.14 um) that the SRAM column and the two accumulator rows need, the core is 3,162 sites wide
(170.748 um), 26,831 um2, and the floorplan stands at 54.0%. The die is 172.476 x 159.30 um
(27,475 um2), with 0.864 um of margin at the east and west sides and 1.08 um at the north and south.
A first outline of 3,075 sites, sized from the cell area before the scan swap, stood at 55.5%. The top's
outline is given in the integration notes (FOLIGNO-SRCH integration notes, section "Outline").

RTL freeze
----------

The RTL is frozen at commit 4c9a35b, the last change to ``rtl/`` and to the SRAM and clock-gate models
in ``sim/``. The first full layout and sign-off pass of both levels ran on that RTL and called for no
change to it. The measured outlines that the specification's utilization gives are:

==============  ======================  ===========
Level           Die (width x height)    Area
==============  ======================  ===========
``srch_slice``  172.476 x 159.30 um     27,475 um2
``srch_top``    361.8 x 704.16 um       254,765 um2
==============  ======================  ===========

From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, given
in its commit. Two changes have been made since. The first (commit b207901) is for the proof. The top's RTL check left 24 registers of the
normalizer's lookup stage to random cycles, because synthesis builds its two partial products from radix-4
digits that the proof cannot pair with the RTL. The stage now reduces the product's 11 rows to a sum word
and a carry word with full adders written as gates, and registers those two words. The table and every
output are the same, and the top's outline is unchanged.

Release 1.1 changes the RTL once more (commit 47e325b), for power. The power report of release 1.0 (run
slice-c1) gave 34.3 of the slice's 67.4 mW to the SRAMs' own clock pins, which the macros' Liberty charges
1.345 pJ on every edge whether the macro is enabled or not, while six of the eight accumulator banks are
idle in every slot. Each SRAM wrapper now clocks its macro through a clock gate whose enable is the macro's
registered chip enable, which already ORs every requester. Nothing else in the RTL changed, and the locked
testbench passes unchanged. The slice's power fell to 38.0 mW in run slice-g1, and the outlines are
unchanged.

Release 2.0 changes the divider of ``top_norm`` before its own freeze, for review finding S5 of the release
2.0 plan. The path that limited the top at 904 ps read +40.5 ps of setup in release 1.1 (run top-c3) and
+95.3 ps in release 1.2 (run top-c12). The gain was never traced, so at 813.8 ps the path may stand near
-50 ps. The last radix-4 step became two radix-2 steps (section "Normalizer"), which adds one cycle from
the link arbiter to the list. The metric of every candidate and the locked testbench are unchanged.

The RTL of release 2.0 is frozen at commit d2cdd33. It is that of release 1.3 with ``LIST_TRUNCATED``
folded in (commit f9b8c5e) and the divider's extra stage. Placed timing at SS read +5.1 ps at the slice
and -12.8 ps at the top in the first full pass at 813.8 ps (run p3, ``runs/release_2_0.rst``), within
the 41 ps that the freeze allows, and no path report asked for a stage. The outlines of both levels are
those of release 1.3 above, since the slice's cell area grew by 0.3% and its utilization at the
floorplan is 54.2%.

Floorplan
---------

The slice's floorplan follows its data flow. The three 64x256 macros stand in a column along the west
edge, mirrored so that their pins face east into the alignment and the lane array, with the replica in the
middle next to both window banks. The eight accumulator macros stand in two rows, banks 0 to 3 along the
south edge and 4 to 7 along the north edge, set back 10.26 um from the edge for the port registers and
feedthrough buffers. They form back-to-back pairs with their pins facing out, so that every pin edge faces
a gap of at least 15 um. The channel between the two south pairs takes two pin edges and the result logic
that feeds the own link at the south pins, so it is the widest (23 um). The derotator, the accumulator
logic and the readout sit between the rows, east of the lanes.

The SRAM inputs need about 50 ps of hold at every corner, about five buffers an input at worst. A 256x64
macro has 75 inputs along its 42 um edge and a 64x256 macro 265 along 46.8 um, so at 0.07 um2 a buffer
their hold buffers take a strip of 0.7 and 2.1 um. The rest of each gap is for the read-merge-write logic
and the 139 or 521 pin connections of the edge.

Pins sit on M5 tracks in a band along the south and the north edge. A bus bit takes five slots: the
broadcast, then result lanes 0 to 3. North lane k stands above south lane k+1, so a link climbs one slot
per slice, and each ``bc_out`` bit stands above its ``bc_in`` bit. Every feedthrough runs straight north to
south on M5, which is free over the SRAMs (they block M1 to M4 only), with a buffer at each pin and one
repeater halfway.

The top's floorplan, its pin order and the slices' placements are in the integration notes (FOLIGNO-SRCH
integration notes).

Bus plan
--------

Row r of column c holds ``u_slice_(4c + r)``; row 0 is next to the pin edge.

===============  ============  ===================================  ============  ===========  =================
Bus              Width         Route                                Layers        Stations     Feedthroughs
===============  ============  ===================================  ============  ===========  =================
broadcast        65            launch register at each column's     M5 in the     none after   every slice,
                               root in the top band, then up        slices, M5    the launch   ``bc_in`` to
                               through the four slices of the       and M7 in     register     ``bc_out``
                               column                               the band
result links     8 x 66        own output register in the slice,    M5, lane      none         three lanes in
                 (valid, 64    down through the slices below,       jogs on M6                 every slice
                 data, ready)  receiver register in the top band
slice reset,     1 each        top band up the central channel or   M7            top reset    none
scan, test                     over the slices                                    register
clock            1             top tree up the central channel to   M7, M6                     none
                               each slice's ``clk`` pin
===============  ============  ===================================  ============  ===========  =================

Broadcast latency is three cycles at every slice: the pins into ``top_ingress`` (1), the launch register in
``top_seq`` (2), and the slice's broadcast input register in ``slice_ctrl`` (3). A sample sampled at the pins
by edge E is in every slice's input register after edge E + 2. Three of the allowed six
cycles stay in reserve. Should flat timing show that the single-cycle trunk cannot close, the fallback is
one registered station in every slice with a delay of 3 - row cycles selected by a row strap, which gives
six cycles at every slice.

Routed result
~~~~~~~~~~~~~

``make bus-report`` compares the routed buses with this plan. Layers and lengths are taken from the final
layouts of both levels, and each segment's delay and slacks from flat timing in mode func. The tables
below are those of release 2.0 at its RTL freeze (run p3).

.. include:: generated/bus_plan_routed.rst

Slice port budgets
------------------

The trunk of row 3 crosses three slices in one cycle, so each slice must keep every segment to its own
share, not merely meet the period alone. Counted from the mean clock arrival at the registers, at SS with
OCV, the shares of each row-3 trunk must sum to at most the period. Release 2.0 runs ``clk`` at 813.8 ps.
Its layout does not exist yet, so its shares are derived from the routed layout of release 1.3 in flat
timing of mode func (run flat-13, ``runs/budgets_1229.rst``). The 2.0 layout must confirm them.

Release 2.0 shares
~~~~~~~~~~~~~~~~~~

The shares were set in this order:

1. Each trunk's allowance for the 27 ps uncertainty, clock OCV and skew between the levels is taken from
   its own row-3 path, as the period less that path's segments and slack. Segments are timed with the late
   derate, so the data part of OCV is inside them. A sum of segment maxima that lie on different paths
   would overstate every trunk.
2. The band segment of the result links, from row 0's ``res_out`` pin to the receiver in ``u_links`` with
   setup, had no share in 1.x. Each link now gets 230 ps, and the receivers are placed to hold it (below).
3. The feedthrough share comes down from 110 to 95 ps. Release 1.3 used 83.8 ps on the broadcast and
   80.6 ps on a result lane, but the 1.0 slice used 98.7 ps on a through lane
   (``runs/slice_margins.rst``), so 95 ps is the floor.
4. The register branch keeps 150 ps, because its window of setup at SS and hold at FF is only 20.4 ps.
5. The launch segment keeps 240 ps, because row 0's lateness at FF carries the slice's 10 ps minimum input
   delay.

In the tables below, the row-3 path is that of the column with the least slack, and the worst figure is
the longest of the segment anywhere in the layout (``make bus-report``). For the allowance, the worst
figure is the largest over both columns' row-3 paths, and for the result link over every receiver
endpoint of row 3's link.

=========================================================  ========  ========  ===================  ==========
Broadcast trunk, row 3                                     1.x (ps)  2.0 (ps)  Row-3 path (ps)      Worst (ps)
=========================================================  ========  ========  ===================  ==========
launch clock-to-output and top band to row 0               240       240       233.0                246.2
three feedthroughs, ``bc_in`` to ``bc_out``                3 x 110   3 x 95    69.6, 66.8, 66.8     83.8
three channel hops                                         3 x 10    3 x 10    3.1, 3.2, 2.8        5.0
row 3: ``bc_in`` to its input register, with setup         150       150       95.7                 103.9
allowance: uncertainty, clock OCV, skew                    150       85        76.8                 76.8
sum                                                        900       790       617.9
=========================================================  ========  ========  ===================  ==========

=========================================================  ========  ========  ===================  ==========
Result link, row 3                                         1.x (ps)  2.0 (ps)  Row-3 path (ps)      Worst (ps)
=========================================================  ========  ========  ===================  ==========
own output register to ``res_out`` lane 0                  140       140       84.2                 100.1
three feedthroughs, ``res_in`` k to ``res_out`` k+1        3 x 110   3 x 95    74.9, 71.6, 65.7     80.6
three channel hops                                         3 x 10    3 x 10    3.2, 3.3, 2.7        4.1
band: row 0 ``res_out`` to ``u_links``, with setup         none      230       313.1                392.4
allowance: uncertainty, clock OCV, skew                    150       125       75.4                 120.3
sum                                                        no bound  810       694.0
=========================================================  ========  ========  ===================  ==========

=========================================================  ========  ========  ===================  ==========
Ready of the result link, row 3                            1.x (ps)  2.0 (ps)  Row-3 path (ps)      Worst (ps)
=========================================================  ========  ========  ===================  ==========
receiver's ``ready`` register to row 0                     none      240       199.5                199.5
three feedthroughs, ``res_out_ready`` to ``res_in_ready``  3 x 110   3 x 95    65.4, 61.3, 61.6     71.4
three channel hops                                         3 x 10    3 x 10    2.2, 2.9, 1.4        2.9
row 3: ``res_out_ready[0]`` to its register, with setup    150       150       91.7                 105.2
allowance: uncertainty, clock OCV, skew                    150       85        78.3                 81.8
sum                                                        no bound  790       564.3
=========================================================  ========  ========  ===================  ==========

The broadcast and the ready each sum to 240 + 3 x (95 + 10) + 150 + 85 = 790 ps, and the result link to
140 + 3 x (95 + 10) + 230 + 125 = 810 ps, all within 813.8 ps. On 1.3's layout the row-3 paths read
+195.9 ps (broadcast), +119.8 ps (result link) and +249.5 ps (ready) at 813.8 ps.

The result link is the tight trunk, with 3.8 ps to spare. Its allowance is set by the receivers' entry
clock gates, whose clock pins come about 46 ps earlier on the tree than the receiver's registers, so a
gating check in ``u_links`` carries 117.9 to 120.3 ps where a register carries 75.4 ps. If the 2.0 clock
tree widens the allowance, the own output share is the next to come down (1.3 used 100.1 of its 140 ps).
The broadcast keeps 23.8 ps to spare, which also covers the longest launch bit of 1.3 (246.2 ps, 6.2 ps
over its share).

The band segment depends on where each receiver's write side stands. In 1.3, column 0 held the valid,
ready, occupancy and write-pointer registers and the four entry clock gates of every link within 50 um of
the lane's ``res_out_valid`` pin at row 0, and its band segments read 198.7 to 213.9 ps. Column 1 placed
them 26 to 108 um west of its pins, toward the arbiter in the middle of the band, and each valid crossed
that distance through up to three repeaters. Its band segments read 313.1 to 392.4 ps, which would take
the result link to 140 + 3 x 105 + 313.1 + 75.4 = 843.5 ps. The floorplan of the 2.0 top must therefore:

- place the write side of each link (those registers, the entry clock gates and the logic between them
  and the lane's pins) within 50 um of its lane's ``res_out_valid`` pin at row 0, in both columns
- keep the entry data registers under their own bits, as before
- leave the long wire to the read side (read pointer and arbiter), where it lies on a register-to-register
  path in the band with the whole cycle

The links of rows 0 to 2 cross one to three fewer slices, so the same 230 ps leaves them 105 ps a row to
spare.

The slice's constraints write these port delays from the period and the shares, and the sign-off
configuration holds the same figures:

=================================================  ===================  ========================================
Path                                               Share                Port delay
=================================================  ===================  ========================================
``bc_in_*``, ``res_out_ready[0]``, ``rst_n``,      150 ps with setup    input 813.8 - 27 - 150 = 636.8 ps
``slice_id`` to the first register
``bc_in_*`` to ``bc_out_*``                        95 ps                output 813.8 - 27 - 636.8 - 95 = 55 ps
own output register to ``res_out`` lane 0          140 ps               output 813.8 - 27 - 140 = 646.8 ps
``res_in`` lane k to ``res_out`` lane k+1          95 ps                input 813.8 - 27 - 646.8 - 95 = 45 ps
``res_out_ready[k+1]`` to ``res_in_ready[k]``      95 ps                output 55 ps (input 636.8 ps)
=================================================  ===================  ========================================

Because ``res_out_ready[0]`` loads only the one flop of the own link's output stage, its 150 ps hold
easily. Timed alone with these constraints, the slice of release 1.3 keeps +11.0 ps on the broadcast
feedthrough, +9.1 ps on a result lane and +21.4 ps on the ready (run budgets-13). The launch, hop, band
and allowance shares lie outside the slice, and flat timing across both levels checks the sums.

Release 1.x shares
~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.3 ran at 904 ps with the shares below, kept here as their record. Run flat-c1 measured
every segment in flat timing, and the integration notes (FOLIGNO-SRCH integration notes, section "Port
budgets") give the measured delays and slacks beside them:

==========================================================  =======
Segment (release 1.x, 904 ps)                               Budget
==========================================================  =======
launch clock-to-output and top band to row 0                240 ps
feedthrough through one slice, pin to pin                   110 ps
channel hop between slices                                  10 ps
row 3: ``bc_in`` to its input register, with setup          150 ps
uncertainty 27 ps, data and clock OCV, skew between levels  150 ps
total for row 3: 240 + 3 x 120 + 150 + 150                  900 ps
==========================================================  =======

That leaves 4 ps of the 904 ps period. The slice's constraints expressed each segment as a port delay, with
the 27 ps setup uncertainty applied on top:

=================================================  ===================  ========================================
Path (release 1.x, 904 ps)                         Budget               Port delay
=================================================  ===================  ========================================
``bc_in_*``, ``res_out_ready[0]``, ``rst_n``,      150 ps with setup    input 904 - 27 - 150 = 727 ps
``slice_id`` to the first register
``bc_in_*`` to ``bc_out_*``                        110 ps               output 904 - 27 - 727 - 110 = 40 ps
own output register to ``res_out`` lane 0          140 ps               output 904 - 27 - 140 = 737 ps
``res_in`` lane k to ``res_out`` lane k+1          110 ps               input 904 - 27 - 737 - 110 = 30 ps
``res_out_ready[k+1]`` to ``res_in_ready[k]``      110 ps               output 40 ps (input 727 ps)
=================================================  ===================  ========================================

The launch row first assumed about 100 ps of clock-to-output and a 140 ps share. At SS an ``SDFH``
scan flop alone takes 107 to 118 ps from its clock to ``QN``, and every bit needs an inverter after
``QN`` that drives the slice's feed-in buffer (14 fF). Release 1.0 also left the launch registers up to
75 um from their pins, with repeaters on the way, and the segment took up to 337.8 ps (run flat-c1). The
placement hook now puts each launch register and its inverter below its row-0 pin, which takes the
longest wire from 119.3 to 17.6 um and the segment to 237.6 ps at worst (run flat-g1). The share is
corrected to 240 ps. Sizing the launch cells up would shorten it further, but the flow's repairs return
them to weaker cells, and the earlier arrival would take the hold margin at row 0 that the minimum input
budgets below rest on. The reserve for uncertainty, OCV and skew falls from 185 to 150 ps to keep the sum
within the period. Flat timing reads the row-3 trunk at +283.0 ps with every one of those terms in it
(run flat-g1).

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

Minimum input delays count from the reference register's early clock at FF. They follow the earliest
arrival that flat timing reads at each group of slice pins, less the 8 ps by which flat timing reads hold
inside a slice worse than the slice alone, and a margin. They do not depend on the period, so release 2.0
keeps them:

=======================================  =========  ==========================================================
Inputs                                   Minimum    Earliest arrival in flat timing (run flat-g1)
=======================================  =========  ==========================================================
``bc_in_valid``, ``bc_in_data[*]``       10 ps      25.3 ps (row 0); rows 1 to 3 at least 84 ps
``res_out_ready[*]``                     10 ps      28.6 ps (row 0)
``rst_n``                                50 ps      131.2 ps
``slice_id[*]``                          50 ps      tied in the top, never switches
=======================================  =========  ==========================================================

The same minimums hold in shift mode, since the same registers drive these pins. Until release 1.1 every
one of them was 0, which asked up to 71 ps of hold buffers at SS from the register branch's window. On the
same gated layout the narrowest window of the ``bc_in`` branch (setup at SS plus hold at FF) went from
-10.8 to +15.7 ps (``runs/power_recovery.rst``). A slice with less padding asks more hold at its pins in
its timing view, and the top's own arrival covers it: flat timing reads hold at FF at +4.2 ps in every
mode, and +19.5 ps on the row-0 broadcast (run flat-g1). From release 2.0 flat timing judges hold at SS as
well, so these minimums are also held to the SS arrivals across the levels (``runs/checks_2_0.rst``).

Power
-----

Slice rails are on M1 and M2, straps on M3, M5 and M6, and supply pins on M6. The top uses the same below
M7, M7 straps to reach the slices, and M8 and M9 meshes. Power enters from flip-chip bumps over the block at
a 50 um pitch per rail, each with a 16 um pad. The top's analysis feeds the grid at the strap points under
each pad. M8 and M9 are widened under the pads and get their resistance (8.4e-3 and 8.9e-3) in the flow.

The static IR drop limit of 2% per rail is shared as 0.4% inside the slice and 1.6% in the top, because
their drops add. SRAM power is taken as 2 mW for each active 256x64 and 3 mW for each active 64x256, so the
88 SRAMs alone are 200 mW.

Test
----

The design has full scan with clock gating. Scan flops replace plain flops after the floorplan, and chains
are stitched by location after global placement. Each slice has four chains of its own on
``scan_in[3:0]`` and ``scan_out[3:0]``. The top has 36 chains: chain 4s + k runs through chain k of slice s,
with a lockup latch at the slice's chain output, and chains 32 to 35 hold the top's own flops (chain 35 the
``ctl_clk`` flops). The lockup latch opens on the falling edge, so it launches at half the period and no
route could meet the 450 ps functional output budget from it. Each chain through a slice therefore ends
latch, AND with ``test_mode``, port: in ``func`` the port is held at 0 and has no timing path, and in
``shift`` the AND passes the chain. No chain
ends on a synchronizer's first stage, and the synchronizers' first stages are not on chains.

Clock gates are ASAP7 ICG cells behind ``clock_gate``, enabled in ``test_mode`` and during reset. The
platform's stock don't-use list bars ``SDF*`` and ``ICG*``; the project's flow lifts both entries.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their standard-cell layers, so that a later change of
function can be made in metal alone: every metal and via layer may change, while the cells, their places
and the fill stay as they are. The spares come from the flow, not from the RTL.

Group contents
~~~~~~~~~~~~~~

A full group is 18 RVT cells (2.45 um2), and a channel group, used only in the top's channels, is 8:

=========================  ==========  =============  ============================================
Cells                      Full group  Channel group  Use
=========================  ==========  =============  ============================================
``TIELOx1``, ``TIEHIx1``   1 each      1 each         every spare input is on the group's TIELO;
                                                      TIEHI is for a changed constant
``INVx2``                  2           2              polarity, and the inverted select of a 2:1
``BUFx4``                  2           2              fan-out, and a timing repair on an edited net
``NAND2x1``, ``NOR2x1``    2 each      1 each         decode terms
``NAND3x1``, ``NOR3x1``    1 each                     wider terms
``AOI22x1``, ``OAI22x1``   1 each                     a 2:1 selection with one inverter
``XOR2x1``, ``XNOR2x1``    1 each                     a comparison or a parity fix
``SDFHx1``                 2                          a new state bit
=========================  ==========  =============  ============================================

The mix is sized for the three late changes most likely in this design:

- An inclusive coarse threshold in the slice (``>=`` in place of ``>`` in the three comparisons of
  ``slice_detect``). In a carry-chain comparator this is a carry-in of 1 at the lowest bit, so each
  comparison changes its lowest stage by an XOR or XNOR and an AOI22 or OAI22, which the group beside the
  detector and its neighbour supply.
- A new status bit on the register port at the top: a flop, a decode term of the address and one bit of
  the read selection (an AOI22 with an inverter), from one group and its neighbour. The flop must be
  stitched into a chain, with SE on ``scan_en``, in the same edit, so that scan stays full.
- A changed reset value of a configuration field. The slice keeps its own copies of ``THRESHOLD``,
  ``FREQ_BASE`` and ``FREQ_STEP``, reset to the register reset values, so the change is made at both
  levels, one gate for each changed bit and up to 32 at each level. Moving ``FREQ_STEP`` from 5 to
  7.5 kHz flips 13 bits. The groups nearest the configuration registers (``u_ctrl``'s ``threshold``,
  ``frequency_base`` and ``frequency_step`` in the slice, ``u_regs`` at the top) are therefore doubled,
  and the floorplan check requires at least 32 spare gates within 20 um of those registers.

A channel group has no flop. The only clock in a channel is a slice's leaf, about one slice latency early,
and a single flop cannot be a station on a broadcast or result lane, whose bits must all keep the same
latency.

Placement
~~~~~~~~~

Every standard cell must lie within 20 um (Manhattan, from the cell's centre to the group's outline) of a
full group, and at the top every channel cell within 40 um of any group. A regular 20 um grid over the
slice would give about 40 groups, but its points over the SRAMs fall away, and the cells in the strips
beside them (the south band under the accumulator pairs, the channels between the pairs, the column east
of the window SRAMs) are then up to 52 um from a group. Each square of the grid therefore takes its group
at the free point nearest the square's centre, so that a centre over an SRAM moves to the rows along the
SRAM's edge, where the logic beside it stands. A point within 6 um of one already taken is dropped. With a
22 um pitch, starting a quarter pitch into the core, the slice gets 54 groups and its farthest cell is
18.4 um from one (a 23 um pitch gave 49 groups and 20.2 um).

==================  ==============  ==============  ============================
Setting             Slice           Top band        Top channels
==================  ==============  ==============  ============================
grid or line pitch  22 x 22 um      24 x 15 um      at most 68 um along a channel
groups              54 (4 doubled)  30 (4 doubled)  30
cells               1,044           612             240
area                142.1 um2       83.3 um2        17.5 um2
rule                20 um           20 um           40 um, any group
==================  ==============  ==============  ============================

- At the top the full groups cover the band only, in two rows 15 um apart, with columns 24 um apart.
- Channel groups stand at each slice's clock and scan pins in the row channel below it and at the trunk's
  places in the central channel: the row buffers, the split between rows 1 and 2 and the branches between
  rows 0 and 1 and rows 2 and 3. These twelve places leave gaps of up to 103 um along a row channel and
  85 um along the central channel, so more groups fill each channel until no two neighbours are over
  68 um apart. A cell within 5.4 um of a channel's centre line is then within 40 um of a group.
- The 2.16 um margins along the west, east and north core edges get no group. The repairs leave a few
  buffers in the east margin, up to 105 um from a group.
- A group whose point lies in a placement region (the slice's south port band, the top's column-root
  strips) joins that region, and the region's room counts it. Otherwise the legalizer would push it out,
  and the cells under the south SRAM pairs would be 27 um from a group.

The groups are created by a flow hook after global placement and after the scan stitcher, before
detailed placement, at points found from the core, the regions and the macros. Once legal they are fixed,
so that the tree builder and the repairs place around them. Combinational spares are dont_touch. The
spare flops are not, since a dont_touch flop stops the tree builder. Their clock pins are on the clock
port's net when they are created, so that the builder makes them sinks and a later change that uses one
needs no new clock route. They are on no chain, since D, SI and SE are all on the group's TIELO, and the
floorplan check exempts an unchained scan flop only while all three are tied low, judged by connection.
Every output is open.

Names
~~~~~

A spare is named ``spare_<group>_<role>_<index>``. The group is ``xNNyNN`` (grid column and row) for a full
group, ``chN_NN`` for a group in the channel below row N, and ``cc_NN`` for one in the central channel. The
roles are ``tielo``, ``tiehi``, ``inv``, ``buf``, ``nand2``, ``nor2``, ``nand3``, ``nor3``, ``aoi22``,
``oai22``, ``xor2``, ``xnor2`` and ``flop``, numbered from 0 within the group, and the group's tie net is
``spare_<group>_tielo``. Every spare with its place is listed in ``doc/generated`` (``make spare-report``).
