Slice sign-off, first full run
==============================

Run slice-s1: ``signoff run signoff/srch_slice.toml`` on the routed and filled slice (flow of commit
acd8e0d with the loops of 4c9a35b, bench of 56e32b7), all modes and corners.

23 checks passed, among them equivalence and the RTL proof, structure, crossings, placement, grid,
routing (no router violation), DRC (0 markers outside the 13 rules that stock blocks break), LVS,
electrical, clocks, sdc, constrained, exceptions, coverage (100% of lines and branches) and the bench.
Six failed::

  FAIL  slack        setup/func/SS: -0.001704 ns, bc_in_data[40] to u_ctrl.word[40]$_DFF_P_/D;
                     3 of 12294 endpoints miss, by 0.004107 ns in all
  FAIL  ir           drop/VDD: 0.43686 % (at most 0.4), 3.06 mV at sram_clock_2 (41.418, 75.87)
                     drop/VSS: 0.59271 % (at most 0.4), 4.15 mV at sram_clock_3 (40.932, 75.6)
  FAIL  gatesim      synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL workload: ctl_ack
                     without an outstanding request (cycle 1, sample 0)
  FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
  ERROR faults       netlist_unlike_rtl: the command fails without the fault
  ERROR record       runs/signoff.csv has no row for srch_slice

Causes and what followed:

- slack: the register branch behind ``bc_in`` (150 ps with setup) misses by 1.7 ps at SS on the
  sign-off command's own extraction, at three endpoints. The layout tool had read +0.3 ps on its
  extraction. The branch is the narrowest window of the slice (see the global route record); the next
  layout pass works on those three.
- ir: the drop peaks at the clock buffers of the SRAMs in the west column, at 0.44% (VDD) and 0.59% (VSS)
  against the slice's 0.4% share. The sources model the top's M7 straps landing on the slice's M6 straps,
  464 and 450 points. More M5 and M6 straps over the SRAM column are the next step.
- gatesim: from a random or all-ones start, the bench judged ``ctl_ack`` at the first ``ctl_clk`` edge,
  before the control reset had cleared the acknowledge register. The check now starts after the reset
  (commit d75a39a); a gate-level run of the synthesized netlist from seeds 2, 3 and all ones then passed.
- mutants: six survivors in all and two in control logic; the next bench round adds tests for them
  (accumulator banks beyond position 255, window sums, replica reset, alignment offsets).
- faults: the equivalence fault's clean run found no synthesis stages in the copy, since the build had
  been made before synthesis kept them. A build from a clean checkout keeps them.
- record: a run with ``--record`` writes ``runs/signoff.csv``; it follows once the slice passes.

==========================  ====================
Figure                      slice-s1
==========================  ====================
setup slack func SS/TT/FF   -1.7 / +30.3 / +38.2 ps
hold slack func SS/TT/FF    +20.1 / +11.5 / +6.4 ps
setup slack shift SS        +2,878.6 ps
clock latency, skew         180.6 ps, 19.3 ps
clock slew (TT)             35.3 ps
power                       67.4 mW (SRAMs 59.3 mW, estimates)
IR drop                     0.59% (VSS), 0.44% (VDD)
cells placed, area          29,275, 4,659 um2
utilization                 57.6% placed
wire length                 313 mm
DRC, LVS                    0 markers, pass
bench_msps                  7.682
==========================  ====================

SRAM-bound figures rest on the macros' typical-only views with a 10% derate and are estimates.
