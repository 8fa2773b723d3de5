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
- ``make bus-report`` still judges the feedthroughs against 110 ps and gives the band and the ready launch
  no share, so its tables compare the 2.0 layout with the 1.x shares until it takes these.
- The slice's report at global routing read a feedthrough of 98.6 ps in 1.3, over 95 ps, where the routed
  layout read 86.0 ps. At 95 ps that stage will show a miss that routing removes.
- No sign-off slack run of the slice was made with the new constraints, since no 2.0 layout exists yet.
