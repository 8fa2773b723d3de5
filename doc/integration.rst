FOLIGNO-SRCH integration notes
==============================

``srch_top`` holds the top logic and eight copies of the hardened slice ``srch_slice``. The slices stand in
two columns of four, all in R0, over a band of top logic along the south edge, and every external pin is on
that edge. The top is wired to the slices' views, so its figures are estimates until the slice is routed.
Ports and their timing are specified in the interface note (FOLIGNO-SRCH interface, section "Ports of
srch_top").

Outline
-------

========================  ===========================================================
Item                      Value
========================  ===========================================================
die                       352.404 x 704.16 um (1:2.0)
core                      0.864 to 351.540 um in x, 1.08 to 703.08 um in y
slice                     167.778 x 159.30 um
band                      30.24 um (112 rows) from the core's south edge to row 0
channels between slices   10.80 um, between the columns and between the rows
margin                    2.16 um west, east and north of the slices
halo around each slice    1.08 um, kept free of rows
========================  ===========================================================

The width is two slices, one channel and the two margins. The height is the band, four slices, three
channels and the north margin.

We sized the band from the top's own area. Synthesis gives 3,146 um2 for its 18,000 cells, the scan swap
adds 470 um2, and the clock tree, the repairs and the hold buffers bring it to some 4,700 um2 by global
routing (4,634 um2 measured, taps included). The band should be at most half full, which leaves room for
the buses that cross it and for the hold buffers in front of the port registers. That takes
4,700 / (0.5 x 349.8) = 26.9 um of rows, plus the 1.08 um halo of row 0, so we kept 112 rows (30.24 um).
At global routing the band's rows are 40% full. The 89% reported at the floorplan is the design area with
the eight slices over the core. The top's own cells take 14% of the area outside the slices.

The channels and the margins carry soft placement blockages. They are kept for the clock trunk and the test
repeaters, which are placed there by script, and without them global placement spills the band's logic up
the central channel and along the channel over row 0.

Slice placements
----------------

Row r of column c holds ``u_slice_(4c + r)``. Row 0 is next to the pin edge. The origins are the lower left
corners of the slices.

==============  ======  ======  =========  =========  ===========
Instance        Column  Row     x (um)     y (um)     Orientation
==============  ======  ======  =========  =========  ===========
``u_slice_0``   0       0       3.024      31.32      R0
``u_slice_1``   0       1       3.024      201.42     R0
``u_slice_2``   0       2       3.024      371.52     R0
``u_slice_3``   0       3       3.024      541.62     R0
``u_slice_4``   1       0       181.602    31.32      R0
``u_slice_5``   1       1       181.602    201.42     R0
``u_slice_6``   1       2       181.602    371.52     R0
``u_slice_7``   1       3       181.602    541.62     R0
==============  ======  ======  =========  =========  ===========

Because every slice is in R0, each ``bc_out`` bit meets the ``bc_in`` pin of the same bit in the slice
above it, and each north ``res_in`` pin of lane k meets the south ``res_out`` pin of lane k of the slice
above. Every hop between rows is a straight wire of 10.8 um across the channel.

Pin order
---------

All 273 pins are on M5 at the south edge, 0.768 um apart within a group, each 0.024 x 0.192 um. Buses run
least significant bit first, from west to east, so bit i of a bus stands at the first x plus 0.768 i. The
register port is at the west end, the test ports and then the clocks and the front end lie in the middle
between the two column roots, and the candidate port is at the east end.

=====================  =========  ============  ===========
Port                   Direction  First x (um)  Last x (um)
=====================  =========  ============  ===========
``ctl_clk``            in         6.000
``ctl_rst_n``          in         6.768
``ctl_req``            in         7.536
``ctl_we``             in         8.304
``ctl_addr[11:0]``     in         9.072         17.520
``ctl_wdata[31:0]``    in         18.288        42.096
``ctl_ack``            out        42.864
``ctl_rdata[31:0]``    out        43.632        67.440
``scan_en``            in         127.824
``test_mode``          in         128.592
``scan_in[35:0]``      in         129.360       156.240
``scan_out[35:0]``     out        157.008       183.888
``clk``                in         184.656
``rst_n``              in         185.424
``dfe_valid``          in         186.192
``dfe_ssb``            in         186.960
``dfe_ant0_i[11:0]``   in         187.728       196.176
``dfe_ant0_q[11:0]``   in         196.944       205.392
``dfe_ant1_i[11:0]``   in         206.160       214.608
``dfe_ant1_q[11:0]``   in         215.376       223.824
``cand_valid``         out        281.712
``cand_data[63:0]``    out        282.480       330.864
``cand_ready``         in         331.632
=====================  =========  ============  ===========

The x values are the centres of the pins. Each group starts on the 48 nm grid of the M5 tracks. The scan
ports start from the middle because the scan inputs of row 3 have to reach their slices within the
functional input budget, and the middle is nearest to both columns.

Slice views
-----------

The top reads the slice as a hardened block: its abstract LEF and one Liberty view for each corner (slow,
fast and typical), which the slice's flow writes in one session a corner from its latest layout. Until the
slice is routed these views rest on its placement or clock tree and are estimates, and so is every top
figure taken with them.

The LEF has every signal pin on M5 and the supply pins on M6, and it blocks M1 to M6 over the whole slice.
The top therefore routes over a slice on M7 only, places cells only in the band, the channels and the
margins, and joins the slice supply pins with M7 straps.

The slice's Liberty view gives its clock latency as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk``. The top's clock trunk reads it, takes the middle of the two at the slow corner and delivers the
slice clock pins that much ahead of the band's registers, so that the slices' flops and the band's flops
see the same mean clock.

Connections
-----------

======================================  ==========================================================
Slice pins                              Top connection
======================================  ==========================================================
``clk``                                 a leaf buffer of the top's clock trunk under each slice
``rst_n``                               the main reset register, through the slice reset trunk
``slice_id[2:0]``                       tied to the slice number
``bc_in_*`` of row 0                    the launch register of the column in ``top_seq``
``bc_in_*`` of rows 1 to 3              ``bc_out_*`` of the slice below
``res_out_*`` lanes 0 to 3 of row 0     the receivers of links 4c to 4c+3 in ``top_links``
``res_out_ready[2:0]`` of rows 1 to 3   ``res_in_ready[2:0]`` of the slice below
``res_out_ready[3]`` of rows 1 to 3     tied high
``res_in_*`` of rows 0 to 2             ``res_out_*`` lanes 0 to 2 of the slice above
``res_in_*`` of row 3                   tied idle
``scan_in[k]``                          top port ``scan_in[4s + k]``, through repeaters
``scan_out[k]``                         a lockup latch, then a gate with ``test_mode``, then
                                        repeaters to top port ``scan_out[4s + k]``
``scan_en``, ``test_mode``              the scan enable and test mode trunks
======================================  ==========================================================

Broadcast bit 61 is 0 in every word, so row 0 takes it from a tie. The views pass no constant through a
feedthrough, so the top's constraints state the value at each ``bc_out_data[61]`` that feeds the next row.

Band
----

The registers that face the slices or the pins are placed by script from the data flow:

- Column roots. The two broadcast launch registers of a column and the four-entry receivers of the four
  lanes that leave its row 0 are held to a strip under that slice's pins, as long as the pin field
  (104.8 um) and 5.4 um high, 60% full. Placement then takes every register under its own bit.
- Front end, candidate port and register port. The registers on these pins are moved over their own pins,
  in the rows just above the port buffers. They are not fenced, so that the hold buffers that their input
  paths need find room beside them.
- The sequencer, the arbiter, the normalizer, the list and the register file are left to timing-driven
  placement between them.

Clock
-----

``clk`` enters at 184.656 um. A root buffer at the pin drives a trunk up the central channel to its middle,
between rows 1 and 2, where it splits into a branch down to the middle of rows 0 and 1 and one up to the
middle of rows 2 and 3. Each branch feeds a leaf buffer under each of its four slices, which drives the
slice's clock pin and its four lockup latches. Every slice pin is thus five buffers and about 630 um of
wire from the port. The trunk nets run on M6 and M7.

The band's registers have a tree of their own, built by the stock tree builder, whose root is fed from the
branch of rows 0 and 1 by a buffer in the band. The band shares the trunk up to that branch with the
slices, which keeps most of the latency common to both levels. After the tree, delay buffers before the
leaves even out the slice pins, and delay buffers before the band's feed hold the band's registers at the
slice pins' latency plus the slice's own. ``ctl_clk`` has a stock tree of its own in the west of the band.

Test
----

Top chain 4s + k runs from ``scan_in[4s + k]`` through chain k of ``u_slice_s`` to ``scan_out[4s + k]``.
Chains 32 to 34 hold the band's main-clock registers and chain 35 those of ``ctl_clk``. A lockup latch
(open while the clock is low) follows each slice chain output. The latch launches at the falling edge, so
its path to the port could meet no output budget of the functional mode. An AND with ``test_mode`` after
the latch leaves that path no way through in functional operation, where ``test_mode`` is held at 0, and
passes the chain in shift.

The long test nets are buffered by script, before the flow's repairs:

- every scan input and every scan output of rows 1 to 3 gets a repeater in the band and one in each channel
  on its way, about 170 um apart
- ``scan_en``, ``test_mode`` and the slice reset climb the central channel with a trunk buffer in the band
  and in each channel, which drives that row's two slices and the next buffer
- the nets between these repeaters run on M6 and M7

In the flow ``scan_en`` is left free, so that hold is repaired on the chains, and its setup is not timed at
the functional period. Sign-off holds it at 0 in the functional mode and at 1 in shift.

Figures
-------

These are the figures of the last run at global routing, with the slice's views written from its clock tree,
so they are estimates until the slice is routed.

==========================================  ==========
Figure                                      Value
==========================================  ==========
setup WNS, SS, flow constraints             -26.2 ps
setup TNS, SS, flow constraints             -26.2 ps
setup WNS, SS, functional mode              -22.8 ps
setup WNS, SS, shift mode                   0 ps
hold WNS, FF                                +6.7 ps
global routing overflow                     0
cells (taps included)                       38,644
cell area (taps included)                   4,634 um2
band rows taken                             40%
==========================================  ==========

The one miss is ``scan_in[28]`` into ``u_slice_7``, the longest scan input. Its input delay counts from the
band's registers, while the slice pins are clocked about 140 ps ahead of the band and the view asks setup
before the pin. The repeater chain takes about 250 ps for 690 um, which leaves no room.

Flat timing at the same stage, both levels on global routing estimates, gives at SS +283.8 and +204.1 ps on
the broadcast trunks of row 3 (columns 0 and 1), +227.2 and +133.7 ps on their result lanes and +421.6 and
+362.7 ps on the readies, and at FF +147.3, +143.2, +181.2, +183.3, +132.8 and +152.4 ps. Flat timing counts
port budgets from the mean clock arrival of the registers of both levels, not of the band alone, so its port
paths read differently from the top's own figures.

Flat timing across both levels (``make flat-timing``) reads both netlists, links the top over the eight
slices, reads each level's parasitics (the slice's once for each copy) and times both modes at SS and FF.
Until a level is extracted it uses the estimates from its latest layout.
