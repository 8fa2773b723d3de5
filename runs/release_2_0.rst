Release 2.0 to RTL freeze
=========================

Release 2.0 runs ``clk`` at 813.8 ps (1,228.8 MHz) with the function of release 1.3, whose status bit
``LIST_TRUNCATED`` is now in the RTL. This record covers the first passes at the new clock, the paths by
class, what changed in the RTL, the constraints and the flow, and the layout at RTL freeze. Timing is at
SS with 5% OCV and 27 ps of setup uncertainty, hold at FF with 8 ps, in mode ``func`` unless a line says
otherwise. Scan flops, clock gates and the port budgets are in from the first placement.

Runs
----

=========  =======  ==============================================================================
Run        Commit   What
=========  =======  ==============================================================================
p1         f9b8c5e  the folded RTL at 813.8 ps with the 1.x shares written from the period
p2         ad065d4  the 2.0 port budgets, the link receivers beside their pins, one more divider
                    stage in ``top_norm`` and the top's hold margin under 0
p3         6715077  the feedthrough lanes on tracks of their own, the top's synthesis stages kept
=========  =======  ==============================================================================

Each pass built both levels with ``make`` from a clean build folder (p1 in the main checkout, p2 and p3
in clones of their commits) in about six minutes, and ran ``make path-classes``, ``make flat-timing``
and the sign-off command on the result. ``runs/budgets_1229.rst`` records the derivation of the port
budgets (runs flat-13 and budgets-13) and the trial builds behind the link receivers (receivers-1), the
hold margin (hold-before, hold-after) and the feedthrough lanes (feed-base, feed-1).

Synthesis
---------

================  ================================  ================================  ============
Level             Release 1.3 at 904 ps             2.0 at 813.8 ps (p3)              Change
================  ================================  ================================  ============
``srch_slice``    25,264 cells, 5,489 flops,        25,386 cells, 5,489 flops,        +0.5% cells
                  13,851.5 um2                      13,898.6 um2
``srch_top``      18,026 cells, 6,451 flops         18,763 cells, 6,542 flops         +4.1% cells
================  ================================  ================================  ============

The top's count includes the eight slices as cells, and its 91 new flops are the divider's extra stage
(89) and the fold's status bit. Synthesis alone reads the slice 102 ps short of 813.8 ps on its own
estimate of the layout, as it read release 1.3 98 ps short of 904 ps, and placement's repair closes it.

Paths by class
--------------

The worst setup slack of each class, from ``make path-classes`` on the placed database (the flow's own
wire estimates, ideal clocks) and on global routing. Slacks are in ps.

=====================================  ===========  ===========  ===========  ===============
Class                                  p1 placed    p2 placed    p3 placed    p3 global route
=====================================  ===========  ===========  ===========  ===============
SRAM read into its registers           not split    +505.5       +505.2       +504.1
alignment into the lanes               +22.7        +16.5        +15.4        +33.8
multiply and adder tree                +21.6        +20.2        +14.6        +27.4
accumulator read-modify-write          +66.4        +107.5       +101.3       +119.0
derotator                              +24.1        +17.1        +26.0        +22.0
detector and mean                      +62.8        +52.1        +37.7        +40.3
register branch                        +45.0        +64.4        +40.4        +17.9
feedthrough lanes                      +19.9        +4.9         +5.1         -2.1
slice's own result output              +18.6        +11.6        +27.4        +33.8
top's divider (``u_norm``)             +27.4        +28.7        -12.8        +34.5
``top_rank``'s insertion               +63.9        +51.9        +43.1        +17.9
=====================================  ===========  ===========  ===========  ===============

- No class asked for a stage. Every slice class met 813.8 ps at placement in p1 already, with the 1.x
  shares, and the top's worst path, in the divider, stood at +27.4 ps.
- The feedthrough lanes and the register branch lose 15 ps of their budget to the 2.0 shares from p2 on
  (95 ps pin to pin instead of 110). Global routing reads two lanes at -2.1 and -1.0 ps on its
  estimate, and sign-off's own timing of the routed lanes is the one that counts (below).
- The divider's worst path moves between its radix-4 stages from pass to pass (``g_step[5]`` to
  ``g_step[6]`` in p1, ``g_step[2]`` to ``[3]`` in p2, ``g_step[4]`` to ``[5]`` in p3). The split last
  step, the 1.x worst path, no longer appears among them. Placement put p3's worst at -12.8 ps, and
  global routing's repair took it to +34.5 ps, with the link word into the table lookup now the worst.
- ``top_rank``'s one-per-cycle insertion takes no stage, and its worst path, from the divider's last
  stage into an entry, reads +17.9 ps at global routing.

Changes
-------

================================  =======  =====================================================================
Change                            Commit   Why
================================  =======  =====================================================================
port budgets from the period,     1c0d6fd  review findings S3 and S4: the 1.x shares did not sum within 813.8 ps;
feedthrough share 95 ps, band              broadcast and ready now sum to 790 ps and the result link to 810 ps
share 230 ps
link receivers beside their pins  0ea7e80  the band share of 230 ps; column 1's receivers stood up to 114.5 um
                                           from their pins, and its band read up to 502 ps
one more divider stage            d2cdd33  review finding S5
top hold margin just under 0      ad065d4  the hold repair padded ends that met hold, 2,728 hold buffers in the
                                           top where 1,039 serve
feedthrough lanes on own tracks   52d6556  sign-off timed one lane at -4.6 ps against the 95 ps share, because
                                           neighbouring lanes ran side by side after legalization
top synthesis stages kept         824bdc4  the top's equivalence proof ended with no answer without them
================================  =======  =====================================================================

Layout by pass
--------------

==========================================  ==================  ==================  ==================
Figure                                      p1                  p2                  p3
==========================================  ==================  ==================  ==================
slice placed WNS / TNS (ps)                 +18.6 / 0           +4.9 / 0            +5.1 / 0
slice global route WNS / TNS (ps)           not run             -6.0 / -31.0        -2.1 / -5.5
slice hold at global route, FF (ps)         not run             +29.2               +29.8
top placed WNS / TNS (ps)                   +27.4 / 0           +28.7 / 0           -12.8 / -12.8
top global route WNS / TNS (ps)             +40.2 / 0           +25.3 / 0           +17.9 / 0
top hold at global route, FF (ps)           +23.8               +28.8               +21.5
flat, func, SS / FF (ps)                    +11.8 / +5.2        +19.2 / +3.9        +13.3 / +2.5
flat, shift, SS / FF (ps)                   +96.0 / +5.2        +152.5 / +3.9       +125.8 / +2.5
row-3 broadcast, result lane, ready (ps)    +212.4, +118.1,     +190.3, +206.8,     +210.4, +244.9,
                                            +294.5              +276.9              +250.4
==========================================  ==================  ==================  ==================

Placed and globally routed figures are those of ``make path-classes``, and flat figures those of ``make
flat-timing`` on the extracted final layouts of both levels. The row-3 figures are the worse column's
flat setup slack through each trunk. With the receivers beside their pins (p2 on), the result lane of row
3 gains about 90 ps in column 0 and 115 to 165 ps in column 1.

Sign-off and project checks of p3
---------------------------------

The sign-off command ran on both levels of p3 in the clone of its commit, the slice first (at 02912cd,
with the layout of 6715077). The top's first run failed ``faults`` alone: three faults that damage the
slice's report still named its 1.x folder, so their builds found no file. With that fixed (cc5cf86) the
second run passed, on the same layout. A run with
``--only bench,placement,sdc,exceptions,constrained,slack,power,size,routing --record`` wrote each
level's rows of ``runs/signoff.csv``.

=================================  ==================================  ==================================
Check or figure                    ``srch_slice_1229``                 ``srch_top_1229``
=================================  ==================================  ==================================
verdict                            SIGNOFF PASS, 29 checks             SIGNOFF PASS, 31 checks
setup, SS                          +7.3 ps                             +25.3 ps
hold, FF                           +7.7 ps                             +2.4 ps
power, TT, workload at 160         41.41 mW                            334.33 mW
IR drop, VDD and VSS               0.186% and 0.188% (at most 0.4%)    0.857% and 0.817% (at most 1.6%)
IR sum over the levels             1.043% VDD, 1.005% VSS              at most 2% (``make ir-sum``)
coverage, lines and branches       100% (481, 196)                     100% (907, 366)
mutants, all and control           27 of 30, 18 of 20                  27 of 30, 19 of 20
=================================  ==================================  ==================================

``srch_slice_1229``, run p3 (verdict lines of the sign-off command, in the order printed)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  crossings    2 of 2 items passed, 108 s
    PASS  lvs          7 of 7 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  slack        36 of 36 items passed, 126 s
    PASS  corners      11 of 11 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  rtl          7 of 7 items passed, 389 s
    PASS  constrained  19 of 19 items passed, 426 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  clocks       10 of 10 items passed, 426 s
    PASS  sdc          20 of 20 items passed, 426 s
    PASS  bench        15 of 15 items passed, 490 s
    PASS  macros       11 of 11 items passed, 574 s
    PASS  power        3 of 3 items passed, 672 s
    PASS  routing      6 of 6 items passed, 718 s
    PASS  coverage     3 of 3 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1139 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  gatesim      24 of 24 items passed, 1227 s
    PASS  mutants      2 of 2 items passed, 1563 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    PASS  faults       19 of 19 items passed, 78 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS srch_slice_1229: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

``srch_top_1229``, run p3 (verdict lines of the sign-off command, in the order printed)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  crossings    8 of 8 items passed, 95 s
    PASS  parasitics   3 of 3 items passed, 108 s
    PASS  electrical   13 of 13 items passed, 111 s
    PASS  slack        42 of 42 items passed, 112 s
    PASS  corners      11 of 11 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  grid         7 of 7 items passed, 246 s
    PASS  rtl          6 of 6 items passed, 324 s
    PASS  macros       7 of 7 items passed, 346 s
    PASS  exceptions   3 of 3 items passed, 411 s
    PASS  constrained  19 of 19 items passed, 411 s
    PASS  clocks       16 of 16 items passed, 411 s
    PASS  sdc          23 of 23 items passed, 412 s
    PASS  bench        16 of 16 items passed, 443 s
    PASS  coverage     3 of 3 items passed, 461 s
    PASS  power        4 of 4 items passed, 479 s
    PASS  routing      6 of 6 items passed, 499 s
    PASS  gatesim      24 of 24 items passed, 595 s
    PASS  lvs          7 of 7 items passed, 624 s
    PASS  ir           2 of 2 items passed, 714 s
    PASS  mutants      2 of 2 items passed, 1477 s
    PASS  drc          3 of 3 items passed, 2369 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       20 of 20 items passed, 308 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srch_top_1229: 31 passed; not applicable: frozen, antenna, rebuilt

The project's checks on p3's layouts all passed: the floorplan checks of both levels (utilization 54.2%
at the slice's floorplan, pins, pin order, chains, spares), the SLVT share (13.3% at the slice, 12.8%
over the top with its slices), the slice's equivalence after scan stitching, the top's equivalence with
the synthesis stages as hints (5 s), the SRAM clock gate proof, scan shift through 4 and 36 chains, reset
from unknown at both levels and broadcast latency (3 cycles at all eight slices) at 0.8138 ns with
``ctl_clk`` at 4.069 ns, and the bus nets. Flat timing is in the table above.

Before p3
---------

- p1's slice passed every check of the sign-off command but ``record``, whose rows did not yet exist. Its
  top run was stopped: the main checkout had moved on to the divider's extra stage, and its ``rtl`` check
  compared the p1 netlist with that RTL.
- p2's slice failed ``slack`` on one feedthrough (-4.6 ps, ``res_in_data[140]`` to ``res_out_data[204]``),
  which led to the lanes' own tracks, and its ``faults`` could not copy the project, since the disk was
  full. Its top passed 25 checks, ``slack`` and ``ir`` among them, before it was stopped for p3.
- Without its synthesis stages, the top's equivalence proof of p2 ended with no answer after 736 s.

Open
----

- The top's worst hold is +2.4 ps at FF in sign-off and +2.5 ps in flat timing, since its hold repair
  now aims at 0 (``runs/budgets_1229.rst``). Nothing fails, but later layouts have little room.
- The band segment of the result links' valid bits reads up to 264.7 ps on link 1 in run hold-after, over
  its 230 ps share, in weak logic between the pin and the register. The row-3 result lane keeps at least
  +244.9 ps in flat timing of p3.
- The flow's own final report of the slice reads the feedthroughs at -16.6 ps (TNS -2,611 ps), because the
  layout tool takes a port path's reference pin late at the launch and early at the capture with no
  reconvergence credit. Sign-off's slack check and the route stage's pin-to-pin figures judge them.
- The divider's extra stage gains little, since its stages are about equally long.
- ``make power-record`` was not run again at the 160-cycle workload, and the hand-off views of 2.0 were not
  written. Both follow the layout's closure.
- The top's power rose from 307.80 mW (release 1.3's ECO top at 904 ps and 144 cycles a sample) to
  334.33 mW (p3 at 813.8 ps and 160 cycles a sample), and the slice's from 38.13 to 41.41 mW. The causes
  were not split.

