Slice port budgets for 813.8 ps, from the routed layout of release 1.3
======================================================================

With the 1.x shares the trunks of row 3 no longer fit the 813.8 ps period. The broadcast sums to
240 + 3 x 120 + 150 + 150 = 900 ps, and the band segment of the result links into ``u_links`` had no share
at all. With 1.3's longest band segment (392 ps) and the 27 ps uncertainty alone, the result link would
take 140 + 3 x 120 + 392 + 27 = 919 ps. Flat timing of 1.3 still reads both trunks with ample slack,
because the segment maxima lie on different paths. We split each trunk's own row-3 path at the slice pins
and derived the 2.0 shares from it (FOLIGNO-SRCH specification, section "Slice port budgets").

Runs
----

Run flat-13 timed the release 1.3 layouts flat, from a checkout of tag v1.3 (c27fd64) on that release's
build. No layout was rebuilt. The build's ``vars.sh`` files were rewritten to name the checkout, every
stage key matched the checkout's files, and make ran with ``-o`` on both levels' ``final.done``.

- ``make flat-export flat-timing`` passed in both modes at both corners, with the slacks of run flat-b3:

  ::

    flat timing func slow: PASS, worst slack max 19.3, report build/srch_top/flat/func_slow.rpt
    flat timing func fast: PASS, worst slack min 5.9, report build/srch_top/flat/func_fast.rpt
    flat timing shift slow: PASS, worst slack max 211.8, report build/srch_top/flat/shift_slow.rpt
    flat timing shift fast: PASS, worst slack min 5.9, report build/srch_top/flat/shift_fast.rpt

- ``make bus-report BUS_RUN=flat-13`` wrote both generated tables again. Every length, delay and slack
  equals flat-b3's, and only the run name and commit differ, because release 1.3 left the base layouts of
  1.2 as they were and put its change in the ECO's top.
- A session on the same flat netlists and parasitics took the worst path of each row-3 trunk in mode func
  at SS, cut it at the slice pins and listed every endpoint of row 3's link. It was run at 904 ps and
  again with the 2.0 top constraints at 813.8 ps. The segments are the same in both, and the slacks move
  by the 90.2 ps of the period.
- Run budgets-13 timed the 1.3 slice alone (final netlist and extracted parasitics) with the new slice
  constraints in sign-off's reading, and read the constraints back on a copy of the first 2.0 placement of
  the slice (``3_place.odb`` of f9b8c5e).

Row-3 paths
-----------

Each slice segment runs from its first cell pin to its last, the top's wire across a slice pin counts to
the hop or the band, a path from a register counts from its clock pin, and one into a register takes its
setup. The allowance is what the period leaves after the segments and the slack. Of the two columns, the
path with less slack is shown, at 813.8 ps.

Broadcast, column 0, ``u_seq.bc_col0_word[10]`` to ``u_slice_3/u_ctrl.word[10]``:

========================  ========================================================  ==========
Segment                   Between                                                   Delay (ps)
========================  ========================================================  ==========
launch                    launch clock pin to ``u_slice_0/bc_in_data[10]``          233.0
feedthrough               ``u_slice_0/bc_in_data[10]`` to ``bc_out_data[10]``       69.6
hop                       to ``u_slice_1/bc_in_data[10]``                           3.1
feedthrough               ``u_slice_1/bc_in_data[10]`` to ``bc_out_data[10]``       66.8
hop                       to ``u_slice_2/bc_in_data[10]``                           3.2
feedthrough               ``u_slice_2/bc_in_data[10]`` to ``bc_out_data[10]``       66.8
hop                       to ``u_slice_3/bc_in_data[10]``                           2.8
row 3 branch, with setup  ``u_slice_3/bc_in_data[10]`` to ``u_ctrl.word[10]``       95.7
allowance                                                                           76.8
slack                                                                               +195.9
========================  ========================================================  ==========

Result link, column 1, ``u_slice_7/u_detect.link_valid`` to ``u_links.g_link[7].occupancy[2]``:

========================  ========================================================  ==========
Segment                   Between                                                   Delay (ps)
========================  ========================================================  ==========
own output                launch clock pin to ``u_slice_7/res_out_valid[0]``        84.2
hop                       to ``u_slice_6/res_in_valid[0]``                          3.2
feedthrough               ``u_slice_6/res_in_valid[0]`` to ``res_out_valid[1]``     74.9
hop                       to ``u_slice_5/res_in_valid[1]``                          3.3
feedthrough               ``u_slice_5/res_in_valid[1]`` to ``res_out_valid[2]``     71.6
hop                       to ``u_slice_4/res_in_valid[2]``                          2.7
feedthrough               ``u_slice_4/res_in_valid[2]`` to ``res_out_valid[3]``     65.7
band, with setup          ``u_slice_4/res_out_valid[3]`` to the occupancy register  313.1
allowance                                                                           75.4
slack                                                                               +119.8
========================  ========================================================  ==========

Column 1 of the broadcast reads 235.6, 66.3, 64.1, 64.0 and 97.0 ps with an allowance of 75.2 ps
(+200.3 ps). Column 0 of the result link ends on the clock gate of ``g_link[3].g_entry[0]``, with 84.1,
72.2, 68.7 and 72.2 ps, a band of 183.3 ps and an allowance of 117.9 ps (+206.1 ps). The ready of the
row-3 link reads +249.5 ps in column 1, with a launch of 199.5 ps and an allowance of 78.3 ps.

The allowance of the broadcast in column 0 is about 27 ps of uncertainty, 23.7 ps of skew between the
launch register in the band and the capture register in the slice, and 26.0 ps of clock OCV after 16.2 ps
of reconvergence credit. The receivers' clock gates sit ahead of their registers on the tree, about 68 ps
of skew from a slice's link register, which sets the result link's allowance.

The result link's band in column 1 is long because the receiver's write side stands far from the lane:

::

    u_slice_4/feed_out_res_out_valid_3/Y   751.8   pin at x 338.6 um
    rebuffer1988/Y                         788.1   x 333.6 um
    load_slew4593/Y                        830.2   x 305.9 um
    load_slew4594/Y                        880.5   x 261.5 um
    _32178_/Y (AO33x2)                    1047.0   x 229.7 um
    u_links.g_link[7].occupancy[2]/D      1047.1   x 230.2 um, setup 17.8 ps

Band segment per lane at row 0, over every receiver endpoint of the lane:

======  ====  ==================  =========================  =============================
Column  Lane  Longest band (ps)   Band plus allowance (ps)   Write side from the pin (um)
======  ====  ==================  =========================  =============================
0       0     198.7               273.7                      up to 49
0       1     200.9               276.6                      up to 42
0       2     212.7               297.1                      up to 45
0       3     213.9               301.2                      up to 49
1       0     387.3               465.4                      26 to 107
1       1     338.0               395.8                      29 to 106
1       2     392.4               466.9                      27 to 108
1       3     313.1               388.5                      32 to 108
======  ====  ==================  =========================  =============================

Shares
------

================================  ===========  ==========  ==========
Share (ps)                        1.x          2.0         Trunk
================================  ===========  ==========  ==========
launch                            240          240         broadcast
receiver's ready to row 0         none         240         ready
feedthrough                       110          95          all
channel hop                       10           10          all
register branch                   150          150         broadcast, ready
own output                        140          140         result link
band into ``u_links``, each link  none         230         result link
allowance                         150          85          broadcast, ready
allowance                         150          125         result link
broadcast, row 3                  900          790
result link, row 3                no bound     810
ready, row 3                      no bound     790
================================  ===========  ==========  ==========

Only the feedthrough share reaches the slice's constraints. Its port delays change as follows:

===================================  =================  =================
Port delay (ps)                      1.x shares, 813.8  2.0 shares, 813.8
===================================  =================  =================
``bc_out_*``, ``res_in_ready*``      output 40          output 55
``res_in_valid*``, ``res_in_data*``  input 30           input 45
branch inputs                        input 636.8        input 636.8
``res_out_*``                        output 646.8       output 646.8
===================================  =================  =================

Timed alone with each, the 1.3 slice reads (run budgets-13, SS):

=========================================  ===================  ==================
Slack (ps)                                 1.x shares, 813.8    2.0 shares, 813.8
=========================================  ===================  ==================
``bc_in`` to ``bc_out``                    +26.0                +11.0
``res_in`` lane k to ``res_out`` lane k+1  +24.1                +9.1
``res_out_ready`` to ``res_in_ready``      +36.4                +21.4
register branch                            +12.6                +12.6
own output register to ``res_out`` lane 0  +38.5                +38.5
=========================================  ===================  ==================

Its worst slack overall is -70.8 ps, inside the slice, which is the 90 ps that 2.0 must gain.

Checks
------

- ``signoff validate signoff/srch_slice_1229.toml`` passes.
- The slice constraints, sourced in the layout tool on the 2.0 placement and in OpenROAD's ``sta`` on the
  1.3 netlist with the tree built, set the delays of the table above. Written back with ``write_sdc`` and
  compared port by port with the configuration's mode-func ``[[timing.port]]`` entries, all 6 entries
  match on every port. A copy of the constraints with the 1.x feedthrough share, and the 1.x
  configuration against the new constraints, each fail on the ``res_in`` and feedthrough-output entries.
- The minimum input delays are unchanged, since they follow arrivals at FF and not the period.

Band segment of the row-0 links
-------------------------------

With the receivers beside their pins, the data bits of lane 0 at row 0 (links 0 and 4,
``u_links.g_link[0|4].g_entry[*].data[*]``) still read a long band segment over a short wire. Three to
six hold buffers stood between each slice pin and its entry registers, and the 392 endpoints ended with
+65.2 to +93.7 ps of hold at FF in flat timing.

Run hold-before built d2cdd33 as it stands. We replayed both hold repairs of the top (after the tree and
at global routing) on their own input databases, and timed every one of these endpoints at both corners
before and after each repair.

- The repair judges these ends at both corners. At global routing FF binds on 391 of the 392. After the
  tree, on placement estimates, SS bound on 298 of them (down to -13.7 ps). The slice enters
  there by its fast view, whose clock-to-output on ``res_out_data[0]`` is 142.8 to 160.4 ps, against
  223.6 to 259.1 ps in the slow view. Each view is written in a session of its own, so the fast view
  holds the fast figure.
- The ends need little hold. On ``g_link[0].g_entry[0].data[5]`` at global routing, the band's register
  is clocked 147.5 ps after the slice's clock pin at FF (after reconvergence credit), against a
  clock-to-output of 142.4 ps. Before the repair at global routing the ends read -3.4 to +34.2 ps at FF
  (median +13.2 ps). Only 70 were under the 5 ps margin, and one buffer (about 12 ps at FF) covered each.
- The other 322 ends met the margin at both corners, and each still got two to four more buffers (one
  got six). Every miss of the top was mended by pass 11 of that repair, at 764 buffers. Passes 12 to 36
  added another 1,204, with the worst slack held at +7.9 ps.
- The repair pads ends that meet hold narrowly whenever its margin is 0 or more. In the same replay a
  margin of 0 inserted 1,988 buffers, and a margin just under 0 (-0.1 ps) inserted 365 and left these
  ends at +8.3 to +35.0 ps. With padding turned off at the 5 ps margin, by an option that the flow's
  settings do not reach, it inserted 268.
- The margin's size, the derates, the SRAMs and the slice's latency are not the cause. The derates
  (0.95 and 1.05) are the same in flat timing, no SRAM lies on these paths, and the slice's latency
  accounts only for the one buffer that the 70 ends needed.

``HOLD_SLACK_MARGIN`` of the top is now -0.1 ps (``flow/srch_top/cts.mk``), for the repair after the
tree and the one at global routing. Run hold-after rebuilt the top with it (``make all``, the slice
unchanged). Band segments (ps) come from a session on the bus report's flat netlists at SS, with setup:

====  ===========  ==========  ============  ===========
Link  Data before  Data after  Valid before  Valid after
====  ===========  ==========  ============  ===========
0     226.7        135.3       236.1         234.4
1     178.3        60.9        272.2         264.7
2     35.0         35.2        206.1         201.4
3     35.4         35.7        249.9         251.5
4     221.4        147.3       179.3         177.0
5     158.6        63.7        200.7         198.3
6     35.3         34.9        204.8         202.4
7     36.9         37.1        183.9         176.4
====  ===========  ==========  ============  ===========

=====================================================  ==================  ==================
Figure                                                 hold-before         hold-after
=====================================================  ==================  ==================
hold buffers, repair after the tree                    749                 725
hold buffers, repair at global routing                 1,968               303
hold buffers in the final top                          2,728               1,039
hold buffers on a lane-0 data path, links 0 and 4      3 to 6              0 to 4
flat hold at FF on those endpoints (ps)                +65.2 to +93.7      +22.3 to +59.6
longest band segment, ``make bus-report`` (ps)         272.2 (link 1)      264.7 (link 1)
flat timing func, SS and FF (ps)                       +19.2, +7.0         +19.2, +3.9
flat timing shift, SS and FF (ps)                      +148.0, +7.0        +152.5, +3.9
top's final report, worst hold at FF (ps)              +7.8                +3.9
top's final report, worst setup (ps)                   +19.7               +22.0
top's design area (um2)                                224,745             224,571
=====================================================  ==================  ==================

``make flat-timing`` of hold-after:

::

    flat timing func slow: PASS, worst slack max 19.2, report build/srch_top/flat/func_slow.rpt
    flat timing func fast: PASS, worst slack min 3.9, report build/srch_top/flat/func_fast.rpt
    flat timing shift slow: PASS, worst slack max 152.5, report build/srch_top/flat/shift_slow.rpt
    flat timing shift fast: PASS, worst slack min 3.9, report build/srch_top/flat/shift_fast.rpt

The data bits of links 0 and 4 are now well inside the 230 ps share. They still carry up to four
buffers and +22 ps of hold at FF, because the estimates after the tree and at global routing put the
band's clock later against the slice pin than extraction does (147.5 ps at global routing, 122.6 ps
extracted, on the same endpoint). Links 0, 1 and 3 still exceed the share on their valid. That path
to the write pointer holds no hold buffer, and on link 1 an ``OR2x2``, two ``AO32x1`` and an inverter
take 226 ps between the pin and the register.

The top's worst hold comes down from +7.0 to +3.9 ps in flat timing at FF, since the repairs now aim at
0 and no longer keep 5 ps for the routed wires. A run of sign-off's timing group alone on hold-after
(``--only timing``, build/hold_after/signoff_timing) passed all 8 checks, with hold at +18.5, +10.3 and
+3.0 ps at SS, TT and FF and setup at +22.1 ps. No such run was made of hold-before, and the rest of
sign-off was not run on either.

Open
----

- Every figure rests on the 1.3 layout at 904 ps. The 2.0 slice outline, clock trees and top floorplan
  will move the launch, the band and the allowances, and flat timing of the 2.0 layout must confirm the
  sums.
- The result link keeps only 3.8 ps to spare, and its allowance comes from the receivers' clock gates. If
  it grows, the own output share (100.1 ps used of 140) comes down next.
- The band share holds only with the receivers' write side within 50 um of its lane's pin, which column 0
  of 1.3 met and column 1 did not. The read-side path that then takes the long wire was not measured.
- The longest launch bit of 1.3 took 246.2 ps, 6.2 ps over its share. The broadcast's 23.8 ps to spare
  covers it.
- The slice's report at global routing read a feedthrough of 98.6 ps in 1.3, over 95 ps, where the routed
  layout read 86.0 ps. At 95 ps that stage shows a miss that routing removes (-2.1 ps in run p3).

When this table was derived, ``make bus-report`` still judged the 1.x shares and no 2.0 layout existed.
The bus report now takes the 2.0 shares (commit 0ea7e80), and the 2.0 layout at RTL freeze (run p3,
``runs/release_2_0.rst``) keeps every share: feedthroughs 86.4 and 71.7 ps of 95, the branch 110.2 of
150, the own output 103.6 of 140, and sign-off's slack check passed at both levels.

Feedthrough lanes in sign-off
-----------------------------

The first 2.0 slice (d2cdd33) failed sign-off's slack check on one lane. Run feed-base timed it with
``signoff run signoff/srch_slice_1229.toml --only slack``:

::

    fail output_setup/func/SS: -0.004567 ns (at least 0), res_in_data[140] to res_out_data[204]; 1 of 332 endpoints miss
         1   19.6464    0.0157    0.0194    0.2595 v feed_in_res_in_data_140/Y (BUFx12f_ASAP7_75t_SL)
         1   17.0523    0.0476    0.0436    0.3030 ^ feed_mid1_res_out_data_204/Y (INVx8_ASAP7_75t_SL)
         1    5.9719    0.0263    0.0295    0.3325 v feed_out_res_out_data_204/Y (INVx6_ASAP7_75t_SL)

Every lane is two M5 runs of about 77 um, yet sign-off read the 263 lanes at 69.4 to 99.6 ps. The spread is
coupling. The two runs of a lane carried 12.6 to 28.6 fF, and the slack followed that capacitance closely
(correlation -0.95 over the lanes). The slow lanes had another feedthrough on the next M5 track along most
of a run. The port cells were held at one row and then legalized, and the legalizer pushed the cells of
neighbouring lanes, which stand 0.288 um apart, into clumps up to 0.9 um off their pins. Each run followed
its cells, so ``res_out_data[204]``, ``res_out_data[77]`` and ``bc_out_data[13]`` lay on adjacent tracks
along both runs, and 21 runs had another feedthrough beside them for more than 5 um.

Sign-off's extraction makes a straight run one resistor (1,444 ohm on the first run of
``res_out_data[204]``) and puts all its coupling at the load end, where the flow's extraction splits the
same run into 33 pieces. Sign-off therefore charges each fF of coupling with the whole run's resistance,
about 1.4 ps a fF. In the same timer the first run of that lane took 22.7 ps with sign-off's parasitics and
17.2 ps with the flow's. Sign-off also counts the port's driver inside the 95 ps (about 5 to 7 ps into the
feed-in buffer), which the route stage's pin-to-pin figure leaves out.

Cell sizes are not the lever. With sign-off's parasitics held, no other size of ``feed_in`` (BUFx6f to
BUFx24), ``feed_mid1`` (INVx4 to INVx13) or ``feed_out`` (INVx3 to INVx8) made the worst lane faster, because
a larger input loads the end of a resistive run and a smaller driver slows the next one.

``flow/scripts/slice_port_cells.tcl`` now gives each feedthrough cell a free site of its own before global
placement and locks it there. The pin that meets a long run is put on the lane's track (the input of the
repeater and of the output cell, the near end of the input buffer's output). The cells at the pins take
the eight rows nearest their edge and the repeater the eight rows around the middle, and neighbouring lanes
are staggered over them. All 789 cells found a site on their track. The cells are unchanged, so the change
costs no cell area (789 cells, 138.0 um2), and the design area at routing went from 15,254 to 15,245 um2.
Run feed-1 is the rebuilt slice. A feedthrough now has another feedthrough beside it for at most 0.24 um,
and the two runs of a lane carry 13.3 to 22.6 fF.

===================================  =================  =================
Slack (ps)                           feed-base          feed-1
===================================  =================  =================
broadcast, setup SS, worst           +1.3               +7.3
broadcast, setup SS, median          +15.6              +15.8
broadcast, hold FF, worst            +45.1              +43.3
result lane, setup SS, worst         -4.6               +7.5
result lane, setup SS, median        +16.7              +17.5
result lane, hold FF, worst          +32.7              +33.3
ready, setup SS, worst               +20.5              +19.2
ready, setup SS, median              +21.8              +19.6
ready, hold FF, worst                +43.1              +47.0
register branch, setup SS, worst     +16.4              +15.9
register branch, hold FF, worst      +3.0               +9.5
own output, setup SS, worst          +38.2              +35.4
===================================  =================  =================

A lane's delay from its input delay to the pin is 95 ps less its setup slack, so the longest lane went from
99.6 to 87.7 ps (``bc_out_data[0]``) and ``res_out_data[204]`` reads 77.0 ps. The route stage reads:

::

    feed-base  feedthrough pin to pin:       90.5 ps of 95 (res_in_data[140] to res_out_data[204])
    feed-1     feedthrough pin to pin:       82.8 ps of 95 (bc_in_data[0] to bc_out_data[0])
    feed-base  register branch slack:      setup    9.2 ps, hold   10.5 ps
    feed-1     register branch slack:      setup    9.4 ps, hold   12.5 ps

Notes on the result:

- The broadcast's hold at FF fell by 1.8 ps. Its output cells now stand within 3.5 um of their pins instead
  of about 10 um, which makes the fastest lanes faster. The worst hold over all lanes rose from +32.7 to
  +33.3 ps.
- The branch lost 0.5 ps of setup and gained 6.5 ps of hold in sign-off. The route stage reads both better.
- The own output lost 2.8 ps of setup in sign-off, and the route stage reads it at 106.6 ps of 140 against
  100.5 ps before.
- The remaining spread comes from other nets that the router lays on the tracks next to a lane, up to 46 um
  along one run. Placement does not control them.
- Three runs through four inverters (run feed-2, INVx6, INVx8, INVx8 and INVx6) gave a worst lane of
  +8.4 ps but took the result lanes' hold to +30.9 ps and the branch's setup to +6.7 ps, for 263 more
  cells. It was dropped.
- With an SRAM planted on the south edge under the bus pins, the hook stops with ``no free site for
  feed_out_res_out_data_138 near x 61.74``.
- Of sign-off, only the slack, electrical, placement and routing groups ran on feed-1, and all passed. The
  top was not rebuilt with this slice, and flat timing was not repeated.
