Release 2.0: wider checks and the layout that meets them
========================================================

Three of the project's own checks judged less than the targets they stand for. The bus net check saw only
the nets on the slices' ``bc_*`` and ``res_*`` pins, all of them short, so no net over 100 um was ever
judged. The SLVT share was counted on the placed databases alone, before the clock trees, the SRAM clock
gates, the hold buffers and the branch swaps. Flat timing judged setup at SS and hold at FF, but never
hold across the levels at SS. We widened all three, ran them on the layout of run p3, changed the top's
layout where the bus nets failed, and signed both levels off again (run p4).

Runs
----

=========  =======  ==========================================================================================
Run        Commit   What
=========  =======  ==========================================================================================
p4a        d23d50e  run p3's layout rebuilt from a clean build folder (the same DEF in both places where
                    compared), with the widened checks
p4-h400    d23d50e  the top rebuilt by accident with a hold uncertainty of 400 ps: ``make flat-timing``
                    rebuilt it while a planted fault was tried by hand on the SDC, a synthesis input (the
                    faults use ``check-flat-timing`` since b47b67d)
p4b        9467060  the test mode trunk's first buffer moved back on the port's net, without the guides
p4c        9467060  and guides on M6 and M7 over each trunk connection's box before detailed routing
p4         7e94136  and a hold ECO on the routed top at a margin of 3 ps
=========  =======  ==========================================================================================

The slice is the same in every run. Runs p4b to p4 rebuilt the top from its placement.

Bus nets
--------

The check now starts at every slice pin of the buses in the plan's bus table (broadcast, result links,
slice reset, scan enable, test mode, scan inputs and outputs, clock) and at the top's scan ports, and
follows each net away from the slice through repeaters and lockup latches. It reads each net's wiring as a
graph and measures the routed path from the driver to each load against their Manhattan distance. Every
connection of a net with over 100 um of metal is judged, and a wire that cannot be followed fails.

On p4a only the test mode trunk's root net failed::

    FAIL detour: reading net, 3 of 238 judged over 1.25, worst 1.341 (net2481)
      load_slew2480/Y to u_norm.g_hypothesis[0].g_root[1].u_cg_sum.u_icg/SE: 16.866 um over 12.576 um

The repair of held ports had hung the test mode trunk behind two band buffers whose nets also run to about
40 clock gates of ``u_norm`` and ``u_links``, and along a net that long the short branches wind. Judged by
paths over 100 um alone, p4a passed at 1.115.

p4-h400 showed the weakness that mattered more. Its reset leg from the central channel to ``u_slice_4``
ran along the band's top edge, dropped 28 um to y = 3.4 um and climbed back at the pin (174.8 um over
118.4 um, 1.476). The global route guide itself held the staircase: the trunks are held to M6 and M7, and
the gcells along the band's top edge east of x = 228 um were full. The finished layout left tracks at
y = 28.4 and 29.2 um free from the channel to the pin. After the test mode fix alone (p4b) the same leg
to ``u_slice_0`` read 1.430, so the legs' routing was fragile rather than one unlucky net.

p4c widened each trunk net's guides to the box between its driver and each load on M6 and M7, and every
bus net passed. The hold ECO of p4 touched no trunk.

===========================================  ===============  ===============  ===============  ===============
Bus nets (judged connections, worst ratio)   p4a              p4b              p4c              p4
===========================================  ===============  ===============  ===============  ===============
nets over 100 um, every connection           238, 1.341       205, 1.430       205, 1.225       205, 1.225
connections with a path over 100 um          170, 1.115       171, 1.430       171, 1.222       171, 1.222
===========================================  ===============  ===============  ===============  ===============

The worst of p4 is the clock trunk's row-0 net to ``clk_leaf_0`` (99.2 um over 81.0 um). No broadcast or
result net is over 100 um. The planted faults of the top's sign-off include a U detour on a reset leg,
which fails at 1.850, and the earlier out-and-back on a broadcast hop, which now fails as wire not joined
to its driver, since its M7 spur has no via.

SLVT share
----------

``make signoff`` now counts the final databases. Decap, fill and tap cells are not counted.

=====================================  ==============  ==============  ==============
SLVT share (limit 35%)                 slice           top, own cells  top with slices
=====================================  ==============  ==============  ==============
placed, p4a                            13.3%           7.4%            12.8%
final, p4a                             13.8%           17.3%           14.1%
placed, p4                             13.3%           7.1%            12.8%
final, p4                              13.8%           11.4%           13.6%
=====================================  ==============  ==============  ==============

The top's own final share fell from 17.3% (p4a) to 11.7% (p4c) in the repairs after placement, by about
1,300 SLVT cells; the cause was not traced. The hold ECO's 445 buffers are RVT.

Flat timing
-----------

Flat timing now judges setup at SS and hold at SS and FF in both modes, and reports hold into the slices
by class.

===========================  ===============  ===============  ===============
Flat timing (ps)             p4a              p4c              p4
===========================  ===============  ===============  ===============
func setup SS                +13.3            +15.0            +15.0
func hold SS / FF            +3.2 / +2.5      +6.4 / +0.8      +22.3 / +5.6
shift setup SS               +125.8           +86.4            +86.1
shift hold SS / FF           +3.2 / +2.5      +6.4 / +0.8      +22.3 / +5.6
===========================  ===============  ===============  ===============

Across the levels on p4, hold into the slices at SS is +118.7 ps on the broadcast, +25.0 ps on the result
lanes, +149.4 ps on ``ready`` and +227.1 ps on the slice reset (FF: +29.3, +18.7, +35.7 and +112.0 ps).
The slice's minimum input delays of 10 and 50 ps therefore hold at SS as well.

Hold at the top
---------------

The guides moved wires in the band, and sign-off read p4c's hold at FF 1.0 ps short on one scan end::

    fail hold/func/FF: -0.001047 ns (at least 0), u_seq.bc_col1_word[16]$_DFF_P_/QN to
      u_links.g_link[5].g_entry[0].data[15]$_DFF_P_/SI; 1 of 13775 endpoints miss

Global routing repairs hold just under 0 on its estimates, and nothing repaired it after detailed
routing. The route stage now times the routed top on extracted parasitics and buffers every end under
3 ps at FF (``TOP_ROUTE_HOLD_MARGIN``). On p4c the layout tool read -2.5 ps before the ECO; it added 445
buffers, the ECO's detailed route left no marker, and sign-off read +4.1 ps.

Sign-off of p4
--------------

Both levels of p4 passed. The slice's layout is p3's, and its figures are p3's: setup +7.3 ps, hold
+7.7 ps at FF (+23.7 ps at SS), 41.41 mW. The top's figures changed with its layout:

=================================  ===================  ===================
Top (sign-off)                     p3                   p4
=================================  ===================  ===================
setup at SS                        +25.3 ps             +20.9 ps
hold at FF                         +2.4 ps              +4.1 ps
power over the hierarchy (TT)      334.33 mW            334.31 mW
IR drop VDD / VSS                  0.857 / 0.817%       0.857 / 0.817%
wire length                        269,648 um           274,959 um
=================================  ===================  ===================

Lines of the reports::

    SIGNOFF PASS srch_slice_1229: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
    PASS  faults       23 of 23 items passed, 407 s
    PASS  drc          3 of 3 items passed, 3579 s
    SIGNOFF PASS srch_top_1229: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS VDD: 0.1860% + 0.8570% = 1.0430%, at most 2%
    PASS VSS: 0.1881% + 0.8169% = 1.0050%, at most 2%

The project's checks all passed on p4: the floorplan checks of both levels, the SLVT shares above, the
SRAM clock gate proof, the top's equivalence (7 s), scan shift through 4 and 36 chains, reset from unknown
at both levels, broadcast latency of 3 cycles at all eight slices, the bus nets, flat timing and the IR
sum. The rows of ``runs/signoff.csv`` for ``srch_top_1229`` come from a run of the figure checks with
``--record`` on p4's layout, beside its full run. A ``make`` of commit 6cb8a1f from an empty build folder
wrote both final DEFs and the top's final netlist identical to p4's, byte for byte, in 6 minutes.

Open
----

- The clock trunk's row-0 net stands at 1.225 of the 1.25 detour limit. The trunk guides do not cover
  clock nets.
- The hold ECO pads every end under 3 ps, 445 buffers, more than the one end that sign-off read short.
- Why the top's own final SLVT share fell from 17.3% to 11.7% between p4a and p4c was not traced.
- ``make power-record``, the hand-off views, ``signoff run --release`` and ``make signoff`` from a clean
  checkout were not run for 2.0.
