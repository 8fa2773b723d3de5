Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the
requirements and the plan. A second round worked concrete cases through the plan later. Each row gives the
failing case that was shown, its severity, what was done, and the testbench run (``+test=NAME``) or flow run
that covers it. Runs are described in the verification note (FOLIGNO-SRCH verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stock ``fakeram_256x64`` model ORs each write into the old word and starts unknown. A first-period
       write of 256 over a stale 243 stores 499, and cleared bits stay X.
     - serious
     - The project models both macros: a write replaces the word, a read returns the old word. Every
       simulation uses these models.
     - ``workload`` and ``limits`` (every accumulator is first written, then added to, then read back and
       checked through the list); sign-off gate simulation with the same models
   * - R2
     - With a 460 ps ``bc_in`` budget the slice may spend 417 ps to its input register. Row 3's ``bc_in``
       arrives at about 455 ps, so the trunk misses 904 ps although every slice passes alone. The ready path
       into the own link has the same hole.
     - serious
     - Each segment has its own budget (register branch 150 ps, feedthrough 110 ps, 185 ps allowance),
       port registers sit at the pins, and the own link's ready loads one flop.
     - slice sign-off timing with the budgets of the specification, section "Slice port budgets" (run
       slice-s2: setup +6.3 ps, hold +1.4 ps); flat timing of row 3's trunk and result lanes at SS and FF
       (run top-r6: +143 ps or more at SS)
   * - R3
     - About 250 to 300 mW over 0.23 mm2 with one feed point per 50 um bump drops 1.8 to 2.2% in the top
       alone.
     - serious
     - Each bump feeds the straps under its 16 um pad; M8 and M9 are widened under the pads and given
       their resistance; the 2% limit is shared as 0.4% slice and 1.6% top.
     - both levels' IR figures and their sum per rail (slice-s2: 0.32% per rail; the top's drop and the
       sum are not yet measured)
   * - R4
     - With 1,024 positions over four periods, position 0 is final about 147,000 cycles before its window's
       mean exists, and nothing stores candidates.
     - moderate
     - A readout phase after the last period sends window sums, then candidates, then an end word. The
       list streams after all eight end words.
     - ``workload`` (multi-period search, list order and last flag checked against the model)
   * - R5
     - A window of 1,024 positions with a summed power of 700 has an integer mean of 0, so every candidate
       divides by zero.
     - moderate
     - Slices send the 31-bit window sum; the top forms power x length / sum with 10 fraction bits, and a
       sum of zero gives zero.
     - ``zero_input`` (all-zero input, and a window with one non-zero position)
   * - R6
     - Loading replicas takes about 3 us, so a search started then correlates the first 230 positions
       against unwritten (X) or pre-reset window words.
     - moderate
     - Window words read as zero until first written after reset, by a flag per word. This replaces the
       plan's clearing pass, which would have cost the first slot's write time after reset.
     - ``resets`` (a main reset mid-search followed at once by a new search) and ``limits`` (a strobe in
       the first slot after reset)
   * - R7
     - A main reset between the main side raising acknowledge and the control side capturing read data
       clears the held data, so the DSP gets zeros. The mirror case clears a pending write's address.
     - moderate
     - Only request and acknowledge are reset; held address, data and read data are not. The interface note
       gives each outcome, and the minimum reset lengths cover the handshake's round trip.
     - ``reset_sweep`` (each reset alone in each cycle of a read and of a write)
   * - R8
     - A register behind a closed clock gate never sees its synchronous reset and reads X afterwards.
     - moderate
     - ``clock_gate`` forces its enable while the domain's reset is asserted; the minimum reset length
       covers its latch.
     - four-state simulation after reset with no unknown control output (own script); ``resets``
   * - R9
     - With ``cand_ready`` low for a long time, search B either inserts into list A while it streams or
       stalls until search C overwrites it.
     - moderate
     - A start is accepted only after the previous list has gone out in full; a start while busy is
       refused and flagged.
     - ``backpressure`` (``cand_ready`` low across two start commands)
   * - R10
     - At 0.11 um2 a cell the slice would be 58% utilized in the planned outline.
     - moderate
     - The outline is derived from the first synthesis' area (specification, section "Size"), with room for
       the SRAM hold buffers in the pin gaps.
     - floorplan check script on the first floorplan (utilization at start): 55.5% against 54%, open
   * - R11
     - Only 24 and 32 divide 3,072 in the accepted range; 40 lanes would take 84 cycles and need 640 bits a
       cycle.
     - moderate
     - The slot is computed with rounding for every value in the range; only 32 fills every lane with
       aligned reads (specification, section "Slot schedule and the choice of LANES").
     - ``workload`` (throughput figure ``bench_msps`` at 32 lanes)
   * - R12
     - Rows 1 to 3 have a south lane 3 with no partner, so six ``res_out_ready[3]`` pins are undriven.
     - minor
     - The top ties them high.
     - structure check of the top netlist (sign-off ``structure``, passes in run top-c3)
   * - R13
     - The platform's stock don't-use list bars ``SDF*`` and ``ICG*``.
     - minor
     - The flow lifts both entries.
     - floorplan and scan check script in CI (5,489 scan flops and 13 clock gates in the placed slice)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - No position passes the threshold, the list is empty, and the DSP waits for a last word that never
       comes; the sequencer stays busy.
     - serious
     - The list always ends with a status word that carries the last flag and the entry count, even when
       the count is zero. Its transfer ends the search.
     - ``zero_input`` (empty list, then a start that is accepted)
   * - S2
     - The strongest peak is at the last position of the last slice to finish; the list could be sent while
       it is still in the divider.
     - serious
     - End words pass through the divider and the list in order with the candidates; the list is sent when
       the eighth end word has left ``top_rank``.
     - ``last_peak``
   * - S3
     - A replica write during a search must either displace lane reads or be dropped after it was
       acknowledged.
     - moderate
     - Every configuration write while busy is refused, flagged and acknowledged.
     - ``registers`` (refused writes in each phase)
   * - S4
     - An integer metric ties a peak of 5,900 with noise of 5,000 to 5,100 at a mean of 1,000, and ties are
       broken by arrival order.
     - moderate
     - The metric has 10 fraction bits (floor), and the list orders equal metrics by hypothesis, root and
       position.
     - ``ties``
   * - S5
     - After a frequency change the first window positions mix samples derotated at the old and the new
       frequency.
     - moderate
     - After a write to ``FREQ_BASE`` or ``FREQ_STEP`` the NCOs restart and strobes are ignored until 255
       samples have been taken at the new setting.
     - ``freq_rule`` (strobes just before and at the limit)

Findings of the first full pass
-------------------------------

Two faults were found by the sign-off runs of the first full pass rather than by a review. They are kept
here with the same columns, since each changed the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's drc reads the slice GDS, in which the SRAMs are empty cells. Each supply via from a slice
       M5 strap onto an SRAM's M4 supply pin had an M4 landing as tall as the pin (96 nm), a vertical
       width that rule M4.W.3 forbids, so the top showed 13,853 markers (run top-s5). The slice's own run
       draws the SRAMs as their LEF pins, where the landings merge into the pins.
     - serious
     - The grid draws each landing 72 nm tall, centred on its pin, with one row of cuts, in a hook after
       the power grid that finds the vias by query. The slice's IR drop stays within its 0.4% share.
     - top drc in runs top-l1 and top-c1 (no M4.W.3 marker); slice drc and ir in run slice-c1
   * - F2
     - The top's RTL check left 24 of 21,624 compare points to random simulation. They were the middle
       bits of the normalizer's two 21 x 5 partial products, which synthesis builds from radix-4 digits
       that the proof cannot pair with the RTL within its conflict limit.
     - moderate
     - The lookup stage reduces the product's rows to a sum word and a carry word with full adders
       written as gates, and registers those. The table and every output are unchanged.
     - rtl check of run top-c1 (every register proved); bench runs at both levels

Review of the SRAM clock gates (release 1.1)
--------------------------------------------

Release 1.1 stops each SRAM's clock in the cycles in which the macro is not accessed, which changes the
clocking of the slice. The change was reviewed in the same way before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate enable decoded from the slot table misses the accumulator write-back (the slot counter stops
       at 111 and the write comes from the adder pipeline), the readout reads behind the link's
       back-pressure, the replica loads from the register port and the window writes outside the window.
       ``workload``, ``long_window`` and ``backpressure`` then fail.
     - serious
     - Each SRAM wrapper's gate takes the macro's own registered chip enable, which already ORs every
       requester, so reads and writes keep one decode.
     - the 12 locked runs at both levels; ``make check-sram-gates`` (a proof on the final netlist that each
       gate is open whenever its ``ce_in`` is set, fault ``sram_gate_on_another_enable``); extra bench
       ``sram_clock_tb``
   * - G2
     - The clock tree hook set aside only SRAM clock pins on the clock port's net. Behind a gate it finds
       none, reports 0 set aside and fails nothing, and the SRAMs then get their own late tree. Hold into
       the SRAMs had only one gate delay to spare at FF.
     - serious
     - The hook traces each SRAM's clock to its gate, stops the flow unless it sets aside 11, puts the gate
       at the SRAM's pin as an ``ICGx4`` and aims its buffer with the gate's delay counted.
     - CTS log of every 1.1 slice layout (11 gates set aside, SRAMs -31 to +7 ps from the registers' mean);
       SRAM input hold and repair buffer count compared with 1.0 in ``runs/power_recovery.rst``
   * - G3
     - Every multi-period locked case has a window of at most 128 positions, and the SRAM model holds
       ``rd_out`` without an edge. A missed read in banks 1 to 3 and 5 to 7 returns the previous word,
       which is never X, and passes.
     - moderate
     - One decode for reads and writes (G1), and an extra bench over two periods of 1,024 positions with a
       peak of each hypothesis in each quarter of the window.
     - extra bench ``two_periods``: a mutant with bank 5's read enable stuck at 0 passes the locked bench
       and fails it (``runs/extra_bench.rst``)
   * - G4
     - The slice catches 26 of 30 mutants, exactly the bar, and an extra bench does not count at a release.
       New RTL beyond the gate and its enable could draw a new survivor.
     - moderate
     - The RTL change is the gate and its enable alone, inside the two SRAM wrappers.
     - mutant runs on the 1.1 RTL before any layout: 26 of 30 and 18 of 20 (slice), 27 of 30 and 19 of 20
       (top); the two survivors in the new gates are caught by ``sram_clock_tb``
   * - G5
     - ``workload`` puts strobes one 128-position window apart, so 68% of its samples are in the window and
       only banks 0 and 4 switch, while a 20 ms SSB period has 153,600 samples. The whole-run power is no
       figure for a search.
     - minor
     - The whole run is recorded as an upper bound, and a search figure is made from the in-window and
       out-of-window slots of ``workload`` weighted to a 20 ms period at 1,024 positions.
     - ``make power-record`` (``runs/power_recovery.rst``), for 1.0 and 1.1 side by side

Findings from reading release 1.0
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The band's launch segment of the broadcast took 337.8 ps against its 140 ps share (run flat-c1). The
       launch registers stood up to 75 um from their pins with repeaters on the way, and the share had
       assumed 100 ps of clock-to-output, where an ``SDFH`` and the inverter after its ``QN`` take about
       160 ps at SS. No check bounds the segment alone.
     - moderate
     - The placement hook puts each launch register and inverter below its row-0 pin (longest wire 17.6 um,
       segment 237.6 ps). The plan's share is corrected to 240 ps and the reserve to 150 ps, so row 3 sums
       to 900 ps. Stronger launch cells were tried and left out, since they would take the row-0 hold
       margin of H2.
     - bus report of run flat-g1 (budget and measured figure agree); flat timing (row-3 trunk +283.0 ps)
   * - H2
     - Every slice register input had a minimum input delay of 0, which asked up to 71 ps of hold buffers
       at SS on the ``bc_in`` branch, inside a setup window of a few picoseconds. Flat timing shows the
       broadcast at row 0 at least 25 ps after the reference's early clock.
     - moderate
     - Minimum input delays from the flat arrivals: 10 ps for ``bc_in`` and ``res_out_ready``, 50 ps for
       ``rst_n`` and ``slice_id``, in both modes, in the SDC and in the sign-off configuration.
     - flat timing across both levels (+4.2 ps hold at FF, +19.5 ps on the row-0 broadcast); the branch's
       narrowest window went from -10.8 to +15.7 ps on the gated layout (``runs/power_recovery.rst``)
   * - H3
     - The README showed only a small picture of the top, which cannot show the band, the feedthrough
       columns or the channel hops.
     - minor
     - ``make pictures`` draws the routed slice and a 3,000-pixel top, and the README says what each colour
       and feature is.
     - ``doc/images`` of the 1.1 layouts
   * - H4
     - The record of the run that decided release 1.0 had no exit status of ``make signoff``.
     - minor
     - Every ``make signoff`` run is recorded with its exit status.
     - ``runs/closure.rst`` (run signoff-c2)
   * - H5
     - The top's Liberty view leaves out the bounds of the crossings, and leaves both resets untimed, so an
       integrator cannot see them.
     - moderate
     - ``make handoff`` writes ``srch_top_bounds.sdc`` with the register port handshake, the two resets and
       ``scan_en``, taken from the top's SDC, and the integration notes list them. ``make
       handoff-readback`` applies them to the netlist and to the Liberty view.
     - ``runs/handoff_readback.rst``

Review of the spare cells (release 1.2)
---------------------------------------

Release 1.2 adds spare cells to both levels, so that a later change of function can be made in metal
alone. The plan for them was reviewed before the flow hook was written. The IDs are the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The slice's south port band is an inclusive region up to 9.18 um, where the south SRAM row's halo
       starts, and under accumulator pairs 0 and 1 it is the only row space. A group at a grid point in
       the band is not a member, so the legalizer pushes it out, and a band cell at x = 76.7 um is then
       26.9 um from the nearest group.
     - serious
     - A group whose point lies in a placement region joins that region, and the region's room counts it.
       Six of the slice's groups (``x02y00`` to ``x07y00``) are members of ``south_ports``.
     - floorplan check ``spares`` on the slice: farthest cell 18.4 um from a full group, against 20 um
   * - Q2
     - The top places lockup latches, scan gates, clock leaves, trunk buffers and test repeaters in the
       channels, up to 500 um from any group in the band.
     - serious
     - Channel groups (ties, two ``BUFx4``, two ``INVx2``, ``NAND2x1``, ``NOR2x1``) at every slice's clock
       and scan pins and at the trunk's places, filled so that no two along a channel are over 68 um
       apart, with a 40 um rule of their own.
     - floorplan check ``spares`` on the top, by region: band 16.3 um, channels 9.8 um (placed database)
       and 21.7 um (the same check on the final DEF of release 1.2); the fault
       ``channel_spare_group_removed`` fails it at 54.9 um
   * - Q3
     - An exemption of ``spare_*`` flops by name lets a later change that uses a spare flop leave it off
       every chain, and neither the chain check nor the shift simulation would see it.
     - serious
     - The chain check exempts an unchained scan flop only while its D, SI and SE are all on nets driven by
       a ``TIELO`` alone, judged by connection. A change that uses a spare flop stitches it in the same
       edit (specification, section "Spare cells").
     - the faults ``spare_flop_used_off_chain`` and ``top_spare_flop_used_off_chain`` (a spare flop with D
       on a live net) fail the chain check
   * - Q4
     - Spares made after global placement with their clock pins open give unclocked registers in the placed
       checks. On ``clk`` before the stitcher they would be chained, and a flop in a channel would be
       clocked one slice latency early.
     - moderate
     - The hook runs after the stitcher, puts the flops' clock pins on the clock port's net and makes no
       flop in a channel. The top's placed database is now checked as the slice's is.
     - ``check_setup`` on the placed database in flow, func and shift mode at both levels; the tree's sinks
       are 5,605 in the slice (5,489 registers and 116 spare flops) and 6,435 on the top's ``clk`` (6,367
       and 68); a spare flop with its clock pin taken off fails ``check_setup``
   * - Q5
     - The slice keeps its own copies of ``THRESHOLD``, ``FREQ_BASE`` and ``FREQ_STEP``, so a new reset
       value is a change at both levels. Moving ``FREQ_STEP`` from 5 to 7.5 kHz flips 13 bits at each
       level, beyond the gates of two groups.
     - moderate
     - One gate for each changed bit, up to 32 at each level, from doubled groups next to the configuration
       registers.
     - floorplan check ``spares``: 140 spare gates within 20 um of ``u_ctrl``'s configuration registers,
       112 within 20 um of ``u_regs``, against at least 32

Findings from reading release 1.1
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The gated slice tree of release 1.1 came out one level deeper (219 to 256 buffers, 5 to 6 levels),
       and every register was clocked about 35 ps later at both corners. The cause was not traced.
     - moderate
     - The extra level is the tree builder's own choice: the sinks and the gate swap were ruled out, and
       the level comes and goes with small changes of the clock port's drive. The 35 ps came from the
       project's hook, which hung ten of the eleven SRAM buffers on the root's single-load trunk net. The
       hook now takes no tap on a net with a single load, and the SRAM buffer is a ``BUFx6f``.
     - ``runs/release_1_2.rst``: the reference register's clock, the candidate outputs' hold padding and the
       register branch's window before and after

Review of the status bit in metal only (release 1.3)
----------------------------------------------------

Release 1.3 adds ``STATUS[14]`` ``LIST_TRUNCATED`` to the release 1.2 top from its spare cells, with no
new mask for the standard-cell layers. The plan for it was reviewed against the requirements, the sign-off
command's help on ``[frozen]`` and ECOs, the limits, the modes and the budgets. The rows below give each
finding with the run or test that covers it. The figures are those of ``runs/release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Incremental routing on the routed top moves neighbouring nets and clock trunks on M6 and M7 whatever
       their wire type, and the base's top layer cannot be lowered on a routed database, so ``[frozen]``
       layers from M6 up and the ``nets_rerouted`` goal would fail, and moved clock wires would shift hold
       at FF.
     - high
     - The edited nets are routed on M2 to M5 in a scratch copy read from the edited DEF, in which every
       other net is special and holds its shapes as special wires, and their wiring is spliced into the
       edited DEF (``flow/scripts/eco_route.tcl``, ``eco_splice.py``). The stock flow streams the result
       from a flow folder of its own, with a layer file whose LEF paths hold from the DEF's folder.
     - ``[frozen]`` with every layer from M6 up and the goal ``nets_rerouted`` at most 44 in the ECO's
       sign-off; ``make eco-compare``, which fails on a net changed that the ECO script did not edit, and
       on a planted M7 detour of a held net (fault ``held_net_rerouted``)
   * - R2
     - A net that the edit loads may have base wiring on M6, and routing it whole changes M6 even with the
       fix of R1.
     - high
     - A loaded net keeps its base wiring: it stays a routed net of its own in the scratch copy, so that the
       router adds only the branch, and the splice takes only the statements that add metal to the base's.
       The ECO script lists the layers of every net it touches and taps a buffered copy of a net that runs
       above M5.
     - the edited nets with their layers before and after in ``doc/generated/srch_top_eco_edit.rst``;
       ``make eco-compare`` checks that every loaded net's base wiring lies inside its new wiring
   * - R3
     - Stitching the spare flop between two flops of the same clock allows a link into registers behind a
       clock gate, whose arrival differs from the spare's ungated leaf, and at FF in shift the new link can
       miss hold with no new buffer allowed.
     - medium to high
     - The ECO script picks the link by query: consecutive plain flops on chain 32, 33 or 34, on the spare's
       own clock leaf. It times both new links at FF in both modes on the base's extraction before it
       writes the edit, keeps any hold buffers of the old link on the link into the spare, and stops if a
       link misses hold.
     - sign-off's hold at FF in shift on the ECO's layout; the two links' slack before the edit and on the
       ECO's sign-off parasitics (``make eco-paths``)
   * - R4
     - An offer in the same cycle as a clear cannot occur, since a start is accepted only after the list has
       been sent, so its stated outcome cannot be tested and a mutant that swaps the priority survives.
     - low
     - The specification states that the two never meet and why, the RTL keeps the clear first, and the
       patched testbench asserts that no cycle has both.
     - the assertion in the patched testbench, seen to fail on a planted start while busy; the survivor
       recorded with this reason

Review of the release 2.0 plan
------------------------------

Release 2.0 moves ``clk`` to 1,228.8 MHz (813.8 ps) and implements the block again from RTL with the
function of release 1.3. The plan for it was reviewed against the requirements, the design as built and
its budgets. The rows below give each finding with the test or run that covers it. The figures are those
of ``runs/release_2_0.rst`` unless a row names another record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The testbench spaces samples by a fixed 144 cycles and the netlist benches run a fixed 0.904 ns clock,
       so the 160-cycle cadence of 2.0, and with it the cycle in which a sample and the readout command of
       ``top_seq`` meet, is never simulated, and power activity would be taken 11% above the real rate.
     - serious
     - In a commit of its own that changes no run (ddb122f), ``srch_tb`` takes ``+slot=N`` (default
       144) and the netlist benches ``+period_ns`` (default 0.904). The workload and ``backpressure`` run at
       160 cycles as extra benches, sign-off's power takes the 160-cycle workload, the power record its
       20.0 ms SSB period, and the netlist benches run at 0.8138 ns with ``ctl_clk`` at 1:5.
     - 46 bench logs and the netlist benches' logs identical before and after the plusargs at the defaults;
       the extra benches at 160 cycles and the monitor of ``status_read_tb`` on the meeting of a sample and
       the readout command, with the planted fault ``readout_command_before_sample`` (FOLIGNO-SRCH
       verification, section "Release 2.0")
   * - S2
     - The testbench raises register requests only from its script, so after the fold the reads of
       ``STATUS`` nearest an offer to the full list are 2 cycles before and 15 after it, and the read rule
       of ``LIST_TRUNCATED`` stays unchecked.
     - minor
     - The extra bench ``status_read_tb`` drives the top itself, with ``ctl_clk`` made from ``clk`` at 1:5 and
       phased so that each request is taken in the cycle in which it reaches the pins, and reads
       ``STATUS`` 2 and 1 cycles before the first offer to the full list, in its cycle and 1 cycle after.
     - ``status_read_tb`` at 144 and 160 cycles a sample (0, 1, 1, 1); the faults
       ``truncation_shown_one_cycle_late`` and ``truncation_shown_in_the_offer_cycle``; the interface
       note's rule now names the bench
   * - S3
     - The slice's constraints wrote their budgets as absolute delays. Kept at 813.8 ps they would leave the
       register branch 59.8 ps against 136.8 used, each feedthrough 19.8 ps against 83.8 and the own output
       49.8 ps against 100.1.
     - serious
     - The slice's constraints write every port delay from the period and the segment shares
       (``constraints/srch_slice.sdc``, section SHARES), and the sign-off configuration holds the same
       figures.
     - the fold commit f9b8c5e and the shares of 1c0d6fd; sign-off's sdc and slack checks of the slice in
       run p3 (slack passed, setup +7.3 ps, hold +7.7 ps), whose port delays the configuration holds
   * - S4
     - With the 1.x shares neither row-3 trunk sums within 813.8 ps (broadcast 777 ps before OCV and skew,
       result link 919 ps with the band segment unshared), because the sum took maxima that lie on
       different paths.
     - serious
     - Each trunk's allowance comes from its own row-3 flat path on release 1.3's layout, the band of the
       result links gets 230 ps per link, the feedthrough shares come down to 95 ps, and the branch and
       launch keep 150 and 240 ps. Broadcast and ready sum to 790 ps, the result link to 810 ps
       (specification, section "Slice port budgets"). The top places each link's write side beside its
       lane's pins at row 0, which the band share needs.
     - runs flat-13 and budgets-13 (``runs/budgets_1229.rst``); flat timing of each row-3 trunk in runs
       p1 to p3, +210.4 ps (broadcast), +244.9 ps (result lane) and +250.4 ps (ready) in p3; the feedthrough
       lanes in sign-off's timing at most 87.7 ps of their 95 ps (run feed-1)
   * - S5
     - The top's +5 ps at 813.8 ps rested on a gain on the ``u_norm`` divider (+40.5 ps in 1.1, +95.3 ps in
       1.2 at 904 ps) that was never traced, which could leave it near -50 ps.
     - serious
     - ``top_norm`` takes one more divider stage: the last radix-4 step becomes two radix-2 steps (commit
       d2cdd33), 13 cycles from the link arbiter to the list. ``top_rank``'s one-per-cycle insertion cannot
       take a stage and is read in the same pass.
     - ``make path-classes`` in runs p1 to p3 (``runs/release_2_0.rst``). The divider read +27.4 ps before
       the stage, and its worst path then moved among the radix-4 stages (-12.8 ps placed and +34.5 ps at
       global route in p3), so the stage gains little. ``top_rank``'s insertion reads +17.9 ps at global
       route in p3.
