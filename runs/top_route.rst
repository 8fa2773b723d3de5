Top detailed route, final stage and timing sign-off items
=========================================================

Runs top-r1 to top-r6: detailed routing of ``srch_top``, its final stage and the assembled GDS, on the
slice's final views and GDS.

The first detailed route left 273 ``RightWayOnGridOnly`` markers, one on every M5 pin: the pins stood
12 nm off the M5 tracks. The pin script now starts them on the tracks (48 nm pitch from 12 nm), and the pin
table of the integration notes moved with them.

The sign-off command found all 14 clock trunk nets unannotated, because each net had the name of its
driving buffer and the timer read the extractor's nodes as pins of that instance::

  [WARNING STA-1652] ... SS.spef line 164463, pin clk_trunk_root:18 not found.
  unannotated  clk_leaf_6

Timing had passed without the trunk wires. The trunk nets are now named after their driver with ``_out``.
With the wires counted, the far leaf's input had 342 ps of slew against 320 ps; a larger branch buffer
reached only 337 ps, so each branch now feeds a row buffer in the central channel that drives its row's two
leaves (six buffers to every slice pin). The scan-out repeaters went from BUFx4 to BUFx12f after the
sign-off command saw 355 ps of slew on one of them.

The grid's straps cannot be as wide as a bump pad, because the deck allows no M8 or M9 shape wider than
about 2 um. Each pad row and column therefore gets five 2 um straps 1.2 um apart.

In ``func`` the scan inputs reach only scan-flop SI pins and the slices' ``scan_in`` pins, whose scan mux
is not selected with ``scan_en`` at 0, but the slice's Liberty view cannot carry that case. Their setup is
cut in ``func`` by one exception (hold is kept), and the route stage checks its premise on the routed
netlist: every ``scan_in`` drives only repeaters and exactly one slice ``scan_in`` pin or band SI pin
(``5_route_scan_inputs.rpt``, 0 faults).

==================  ============  ============  =============================
Figure              top-12 (GR)   top-r6 (GR)   top-r6 final
==================  ============  ============  =============================
WNS                 -26.2 ps      +34.3 ps      +32.7 ps (layout tool)
hold                +6.7 ps       +5.7 ps       +5.5 ps
overflow            0             0             0 router markers
cells, area         38,644        38,718        22,424 without taps, 4,130 um2
wire length         -             -             232 mm
==================  ============  ============  =============================

Sign-off items run on top-r6 (``--only``, slice by its views): slack, electrical, clocks, parasitics,
placement, macros, grid, routing, sdc, constrained and exceptions all pass.

========================  ==========  ==========  ==========
Slack                     SS          TT          FF
========================  ==========  ==========  ==========
setup, func               +42.1 ps    +212.3 ps   +260.1 ps
setup, shift              +199.1 ps   +423.9 ps   +541.1 ps
hold, both modes          +16.7 ps    +10.6 ps    +5.2 ps
========================  ==========  ==========  ==========

Clock latency is 388 ps, skew 123 ps, port skew 115 ps and clock-pin slew 35.8 ps. Flat timing of both
levels with extracted parasitics (``make flat-timing``) reads +5.2 ps in ``func`` at SS (inside
``u_slice_3``) and +2.0 ps at FF (``cand_data[44]``), +190.9 ps in ``shift`` at SS. Row 3's broadcast reads
+214.0 and +205.5 ps, its result lanes +269.6 and +143.1 ps and their readies +430.9 and +394.7 ps at SS
(columns 0 and 1); at FF every trunk is between +137 and +157 ps.

Not run on the top: drc (about 490 windows), lvs, ir, power, levels and the function groups. The flow's own
IR figure (60.2 mV on VDD) uses default sources and no slice power, so it is not a measurement.
