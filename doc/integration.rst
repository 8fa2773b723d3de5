FOLIGNO-SRCH integration notes
==============================

``srch_top`` holds the top logic and eight copies of the hardened slice ``srch_slice``. The slices stand in
two columns of four, all in R0, over a band of top logic along the south edge, and every external pin is on
that edge. The top is wired to the slices' views, which the slice's flow writes from its final database.
Ports and their timing are specified in the interface note (FOLIGNO-SRCH interface, section "Ports of
srch_top").

Outline
-------

========================  ===========================================================
Item                      Value
========================  ===========================================================
die                       361.8 x 704.16 um (1:1.95), 254,765 um2
core                      0.864 to 360.936 um in x, 1.08 to 703.08 um in y
slice                     172.476 x 159.30 um, 27,475 um2
band                      30.24 um (112 rows) from the core's south edge to row 0
channels between slices   10.80 um, between the columns and between the rows
margin                    2.16 um west, east and north of the slices
halo around each slice    1.08 um, kept free of rows
========================  ===========================================================

The width is two slices, one channel and the two margins. The height is the band, four slices, three
channels and the north margin.

The band is sized from the top's own area. Synthesis gives 3,146 um2 for its 18,000 cells, the scan swap
adds 470 um2, and the clock tree, the repairs and the hold buffers bring it to some 4,700 um2 by global
routing (4,605 um2 measured at the final stage, taps included). The band should be at most half full, which
leaves room for the buses that cross it and for the hold buffers in front of the port registers. That takes
4,700 / (0.5 x 358.6) = 26.2 um of rows, plus the 1.08 um halo of row 0, so the band keeps 112 rows (30.24
um). At global routing the band's rows are 40% full. The 89% reported at the floorplan is the design area
with the eight slices over the core. The top's own cells take 14% of the area outside the slices.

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
``u_slice_4``   1       0       186.336    31.32      R0
``u_slice_5``   1       1       186.336    201.42     R0
``u_slice_6``   1       2       186.336    371.52     R0
``u_slice_7``   1       3       186.336    541.62     R0
==============  ======  ======  =========  =========  ===========

The macro placer moves column 1 from the computed 186.300 um to 186.336 um, so the central channel is 10.836
um wide. Because every slice is in R0, each ``bc_out`` bit meets the ``bc_in`` pin of the same bit in the
slice above it, and each north ``res_in`` pin of lane k meets the south ``res_out`` pin of lane k of the
slice above. Every hop between rows is a straight wire of 10.8 um across the channel.

Pin order
---------

All 273 pins are on M5 at the south edge, 0.768 um apart within a group, each 0.024 x 0.192 um. Buses run
least significant bit first, from west to east, so bit i of a bus stands at the first x plus 0.768 i. The
register port is at the west end, the test ports and then the clocks and the front end lie in the middle
between the two column roots, and the candidate port is at the east end.

=====================  =========  ============  ===========
Port                   Direction  First x (um)  Last x (um)
=====================  =========  ============  ===========
``ctl_clk``            in         6.012
``ctl_rst_n``          in         6.780
``ctl_req``            in         7.548
``ctl_we``             in         8.316
``ctl_addr[11:0]``     in         9.084         17.532
``ctl_wdata[31:0]``    in         18.300        42.108
``ctl_ack``            out        42.876
``ctl_rdata[31:0]``    out        43.644        67.452
``scan_en``            in         132.540
``test_mode``          in         133.308
``scan_in[35:0]``      in         134.076       160.956
``scan_out[35:0]``     out        161.724       188.604
``clk``                in         189.372
``rst_n``              in         190.140
``dfe_valid``          in         190.908
``dfe_ssb``            in         191.676
``dfe_ant0_i[11:0]``   in         192.444       200.892
``dfe_ant0_q[11:0]``   in         201.660       210.108
``dfe_ant1_i[11:0]``   in         210.876       219.324
``dfe_ant1_q[11:0]``   in         220.092       228.540
``cand_valid``         out        291.132
``cand_data[63:0]``    out        291.900       340.284
``cand_ready``         in         341.052
=====================  =========  ============  ===========

The x values are the centres of the pins. Each group starts on an M5 track, and these lie every 48 nm from
12 nm, as the slices' pins do. A pin off the tracks breaks the router's on-grid rule for M5. The scan
ports start from the middle because the scan inputs of row 3 have to reach their slices within the
functional input budget, and the middle is nearest to both columns.

The pins are handed over as ``doc/srch_top_pins.csv``, which ``make pin-table`` writes from the final
database with one row a pin. The floorplan check in CI (item ``pin_order`` of ``make check-top-floorplan``)
holds every placed pin to the table above, and ``make pin-table-check`` holds the final database and the
file to it.

Slice views
-----------

The top reads the slice as a hardened block: its abstract LEF and one Liberty view for each corner (slow,
fast and typical), which the slice's flow writes in one session a corner from its final database, timed on
its extracted parasitics. The GDS of the top takes the slice's own final GDS.

The LEF has every signal pin on M5 and the supply pins on M6, and it blocks M1 to M6 over the whole slice.
The top therefore routes over a slice on M7 only, places cells only in the band, the channels and the
margins, and joins the slice supply pins with M7 straps.

The slice's Liberty view gives its clock latency as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk``. The top's clock trunk reads it, takes the middle of the two at the slow corner and delivers the
slice clock pins that much ahead of the band's registers, so that the slices' flops and the band's flops
see the same mean clock.

Hand-off views
--------------

Chip integration receives both levels as the files below, which ``make handoff`` writes from the final
databases into ``build/handoff/srch_slice`` and ``build/handoff/srch_top``. The top of release 1.3 comes
from ``make eco-handoff`` as the same files in ``build/srch_top_eco/handoff/srch_top`` (section "Release
1.3 metal edit"). The slice's LEF and Liberty are
copies of the slice views above, on which the top was built and signed off. The top's Liberty is written
the same way, in one session a corner from an SDC without driving cells.

The top's LEF has its 273 signal pins on M5 at the south edge, blockages over the whole die on M1 to M7,
and the VDD and VSS pins on the straps of the M8 and M9 meshes. The abstract writer makes pins of the M9
straps alone and blocks M8 and M9 as well, so the flow adds the M8 straps to the pins and drops those two
blockages. ``scripts/check_handoff_lef.tcl`` holds the written LEF to this.

The kit's extraction rules hold a single RC corner, so each level has one SPEF, marked ``nominal``, which
is read at slow, typical and fast alike. Each mode's SDC is the constraints file as read in that mode and
written out whole, so that it needs neither the mode variable nor the sign-off helper. Its port delays
count from one register of the level (``-reference_pin``), the one nearest the mean clock arrival at all
three corners at once. The Liberty views rest on the SRAMs' typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - File under ``build/handoff/``
     - Contents
     - Run, commit
   * - ``srch_slice``
     - GDS
     - ``srch_slice/srch_slice.gds``
     - final stream, the SRAMs as empty cells
     - handoff-r6, 8f0479c
   * - ``srch_slice``
     - LEF abstract
     - ``srch_slice/srch_slice.lef``
     - signal pins on M5, supply pins on M6, M1 to M6 blocked
     - handoff-r6, 8f0479c
   * - ``srch_slice``
     - Liberty
     - ``srch_slice/srch_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one corner a file, SRAM paths on their typical view (estimate)
     - handoff-r6, 8f0479c
   * - ``srch_slice``
     - netlist
     - ``srch_slice/srch_slice.v``
     - final netlist with the four scan chains
     - handoff-r6, 8f0479c
   * - ``srch_slice``
     - SPEF
     - ``srch_slice/srch_slice_nominal.spef``
     - the kit's single RC corner, read at every corner
     - handoff-r6, 8f0479c
   * - ``srch_slice``
     - SDC
     - ``srch_slice/srch_slice_func.sdc``, ``_shift.sdc``
     - constraints of each mode, read without the constraints file
     - handoff-r6, 8f0479c
   * - ``srch_slice``
     - port budgets
     - ``srch_slice/srch_slice_budgets.txt``
     - port delays of each port group and mode, and the reference register
     - handoff-r6, 8f0479c
   * - ``srch_top``
     - GDS
     - ``srch_top/srch_top.gds``
     - assembled stream with the eight slice instances
     - handoff-r6, 8f0479c
   * - ``srch_top``
     - LEF abstract
     - ``srch_top/srch_top.lef``
     - signal pins on M5 at the south edge, supply pins on the M8 and M9 straps, M1 to M7 blocked
     - handoff-r6, 8f0479c
   * - ``srch_top``
     - Liberty
     - ``srch_top/srch_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one corner a file, on the slice's Liberty (estimate)
     - handoff-r6, 8f0479c
   * - ``srch_top``
     - netlist
     - ``srch_top/srch_top.v``
     - final netlist with the slices as ``srch_slice`` instances
     - handoff-r6, 8f0479c
   * - ``srch_top``
     - SPEF
     - ``srch_top/srch_top_nominal.spef``
     - top-level nets, the kit's single RC corner
     - handoff-r6, 8f0479c
   * - ``srch_top``
     - SDC
     - ``srch_top/srch_top_func.sdc``, ``_shift.sdc``
     - constraints of each mode, read without the constraints file
     - handoff-r6, 8f0479c
   * - ``srch_top``
     - crossing bounds
     - ``srch_top/srch_top_bounds.sdc``
     - bounds of the register port, the resets and ``scan_en`` on the top's ports and clocks
     - handoff-r6, 8f0479c

Run handoff-r6 wrote every view from the release 1.2 databases, in the clean checkout of commit 8f0479c
that run signoff-c12 had built, and read them back in OpenROAD as an integrator would (``make
handoff-readback``, ``runs/handoff_readback.rst``). They give the sign-off figures within 2.7 ps at the
slice (hold at fast, +7.0 against +4.3 ps) and within 6.2 ps at the top. The top's difference is the SPEF's
alone, because on sign-off's own parasitics the same session reads +95.3 ps of setup at slow and +6.9 ps
of hold at fast, as sign-off does. Sign-off
extracts with via resistances of its own, and the hand-off SPEF is the flow's extraction with the kit's.

Crossing bounds
---------------

The writer of the top's Liberty drops every exception that names an end clock, and an arc of the view
cannot carry a bound that ignores clock latency. Read on the view alone, both resets are untimed and the
arc of ``scan_en`` into ``ctl_clk`` is timed as an ordinary crossing, which sign-off cuts. ``make handoff``
therefore writes the bounds as SDC of their own, ``srch_top/srch_top_bounds.sdc``. The file is taken from
the top's SDC of each mode as written, so every line is the one that sign-off reads, and it names only the
top's ports and its clocks ``clk`` and ``ctl_clk``.

=======================  ===============================  ======================  ==================  ==============
Bound                    Paths                            Setup                   Hold                Section
=======================  ===============================  ======================  ==================  ==============
register port handshake  ``clk`` to ``ctl_clk`` and back  813.8 ps, latency       none                CLOCK CROSSING
                                                          ignored
resets                   from ``rst_n`` and               813.8 ps from the pin,  none                RESETS
                         ``ctl_rst_n``                    latency ignored
scan enable              from ``scan_en``                 none                    into ``clk`` only   MODE
=======================  ===============================  ======================  ==================  ==============

The sections are those of ``constraints/srch_top.sdc``.

- The register port's request and acknowledge each pass a two-stage synchronizer, and the words that the
  handshake holds are stable when the other side samples them (the crossings listed in
  ``signoff/srch_top.toml``). Each direction is therefore bounded by one main clock period and has no hold
  check. The port's own pins are on ``ctl_clk`` alone, with the budgets of the section REGISTER PORT
  (1,800 ps at most and 0 ps at least, in and out), so the crossing lies wholly inside the top.
- Both resets are asynchronous and enter through their synchronizers, so each path from the pin is bounded
  by one main clock period and has no hold check.
- ``scan_en`` is held at 0 in the functional mode and at 1 in shift, so sign-off times none of its paths
  and it has no setup bound. It counts as a main clock input (section TEST, at least 0 ps of input delay),
  so its hold into ``clk`` registers stands, and its hold into the ``ctl_clk`` registers of chain 35 falls
  under the crossing's hold cut.

On the top's netlist the file reads as it stands. Around the Liberty view, each port of the file stands for
the pin of the top's instance, and the lines that name both clocks must be limited to paths through the
instance (with ``-through`` on its pins), so that they bound none of the chip's own crossings.

Run handoff-r6 read every bound on the netlist with sign-off's parasitics and on the Liberty view, setup at
slow and hold at fast. The worst setup and hold of every session were the same with the file and without
it, and the bounds file without its reset lines was refused as a planted fault.

======================================  ============  ===============  ===============
Bound                                   Netlist (ps)  View, without    View, with
                                                      the file (ps)    the file (ps)
======================================  ============  ===============  ===============
handshake ``clk`` to ``ctl_clk``        +675.1        no arc           no arc
handshake ``ctl_clk`` to ``clk``        +219.4        no arc           no arc
``rst_n``                               +760.0        untimed          +1,150.5
``ctl_rst_n``                           +744.5        untimed          +813.1
``scan_en`` into ``clk``, hold          +28.0         +101.1           +101.1
``scan_en`` into ``ctl_clk``, hold      cut           +358.6           cut
======================================  ============  ===============  ===============

The arc of ``scan_en`` into ``ctl_clk`` is not tight on this layout. The view reads the resets with up to
391 ps more slack than the netlist and the hold of ``scan_en`` into ``clk`` with 73 ps more. Its arcs hold
the top's clock tree as one insertion delay, and its port delays count from its clock pins rather than
from the reference register, so its figures at the pins are not sign-off's. An integrator should compare
against the netlist's figures, which are the ones that sign-off's constraints give.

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

Port budgets
------------

The slice's constraints give each port group a share of the period (FOLIGNO-SRCH specification, section
"Slice port budgets"). ``make bus-report`` measures every group in flat timing of both levels, with the
setup slack at SS and the hold slack at FF of the worst path through it. The table is that of release 2.0
at its RTL freeze (run p3), against the 2.0 shares.

.. include:: generated/slice_budgets_routed.rst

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

``clk`` enters at 189.372 um. A root buffer at the pin drives a trunk up the central channel to its middle,
between rows 1 and 2, where it splits into a branch down to the middle of rows 0 and 1 and one up to the
middle of rows 2 and 3. Each branch feeds a row buffer in the central channel at the height of each of its
two rows' leaves, and the row buffer drives a leaf buffer under each of the row's two slices. The leaf
drives the slice's clock pin and its four lockup latches. Every slice pin is thus six buffers and about
630 um of wire from the port. The trunk nets run on M6 and M7 and are named after their driver with
``_out`` after it (``clk_leaf_6_out``).

A branch that drives its four leaves directly reaches the farthest at 340 ps of slew, against the library's
320 ps, through 190 um of M6 and M7, which the row buffers avoid. A net must never share its name with an
instance. The extractor writes the nodes of such a net as ``name:index``, which the timer then reads as a
pin of the instance, and sign-off finds the net unannotated.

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
  on its way, about 170 um apart (BUFx16f on the inputs and BUFx12f on the outputs, since a BUFx4 reached
  355 ps of slew at the end of the 180 um leg from the first channel to the band)
- ``scan_en``, ``test_mode`` and the slice reset climb the central channel with a trunk buffer in the band
  and in each channel, which drives that row's two slices and the next buffer. The test mode trunk's band
  buffer hangs on the port's own net, apart from the buffers of the band's own clock gates
- the nets between these repeaters run on M6 and M7, routed within the box between each driver and load

In the flow ``scan_en`` is left free, so that hold is repaired on the chains, and its setup is not timed at
the functional period. Sign-off holds it at 0 in the functional mode and at 1 in shift.

With ``scan_en`` at 0 a scan input reaches only the SI pins of scan flops whose mux does not select them.
The slice's Liberty view cannot carry that case, so its setup arc on ``scan_in`` stays, and the longest
input (``scan_in[28]`` into ``u_slice_7``) missed the functional budget by 26 ps at global routing. The
constraints therefore cut the setup of every ``scan_in`` path in the functional mode and in the flow, and
shift times these paths at 5 ns. Hold stays in every mode. The cut holds only while each scan input drives
nothing but repeaters, slice ``scan_in`` pins and SI pins. The route stage checks this on the routed
database and writes each input's repeater count and end to ``5_route_scan_inputs.rpt``, and it fails on any
other load.

Power grid
----------

Below M7 the top repeats the slice's grid: rails on M1 and M2 and straps on M5 and M6 every 5.4 um, in the
band, the channels and the margins. M7 straps (0.544 um, a VDD and VSS pair every 10.8 um) run north to
south over the whole die and cross every M6 supply strap of the slices. M8 (east to west) and M9 (north to
south) carry the supply down from the bumps and run only under the bump rows and columns.

Power enters from flip-chip bumps over the block. Each rail's bumps stand on a square lattice centred on the
die, and the other rail's lattice is offset by half a pitch in both directions, so every pad lies over the
crossing of its own rail's M8 and M9 straps.

==================================  ==================================================================
Item                                Value
==================================  ==================================================================
bump pitch, each rail               50 um
pad                                 16 x 16 um
VDD bumps                           91, at x = 176.202 + 50 i um and y = 352.08 + 50 j um
VSS bumps                           84, offset from VDD by 25 um in x and in y
straps under a bump row or column   5 on M8 and 5 on M9, each 2.0 um wide and 1.2 um apart (14.8 um)
via cut pitch, M6 to M7             0.078 um
via cut pitch, M8 to M9             0.114 um
M8 and M9 resistance in the flow    8.4e-3 and 8.9e-3 ohm/um
==================================  ==================================================================

The deck allows no M8 or M9 shape wider than 2 um, so the group of five straps stands in for one strap as
wide as the pad. The cut pitches are wider than pdngen's default, whose via arrays break the V6 spacing
rule between M6 and M7 and fail the trace of the GDS between M8 and M9. The platform gives M8 and M9 no
resistance, which stops the drop analysis of the final report, so the flow sets them before it.

The drop analysis of sign-off feeds each bump at its rail's M9 straps under the pad, three points along
each strap (at the pad's centre row and 6 um to either side), not at one point per bump and not over every
strap. ``make top-power-sources`` writes these points (1,365 for VDD and 1,260 for VSS) from the final
database as a ``[power]`` table for the top's sign-off configuration.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their standard-cell layers for a later change made in
metal alone. The specification gives the group contents, the grid and the names (FOLIGNO-SRCH
specification, section "Spare cells"). ``make spare-report`` lists every spare of the final layouts, with
its group, role, cell, place and orientation, and every group with its kind, region and outline:

- ``doc/generated/srch_slice_spare_cells.csv`` and ``srch_slice_spare_groups.csv``
- ``doc/generated/srch_top_spare_cells.csv`` and ``srch_top_spare_groups.csv``

==================  ======================================  =======================================
Item                ``srch_slice`` (in each slice)          ``srch_top`` (top logic only)
==================  ======================================  =======================================
full groups         54, of them 4 doubled                   30 in the band, of them 4 doubled
channel groups      none                                    30 (``chN_NN``, ``cc_NN``)
cells               1,044 (116 flops)                       852 (68 flops)
area                142.1 um2                               100.8 um2
doubled groups      ``x04y00``, ``x04y01``, ``x04y02`` and  ``x02y00``, ``x02y01``, ``x03y00`` and
                    ``x05y00``, by ``u_ctrl``               ``x03y01``, by ``u_regs``
region members      ``x02y00`` to ``x07y00`` in             none
                    ``south_ports``
==================  ======================================  =======================================

Every spare is fixed and sits in the same place in all eight slices. The combinational spares are
dont_touch. Each group's inputs are on its own net ``spare_<group>_tielo``, driven by
``spare_<group>_tielo_0``, and every output is open. The spare flops are clocked by ``clk`` from the clock
tree like any register, and are on no scan chain.

A change that uses spares:

- takes a gate's inputs off the tie net and wires its output, in metal and via layers only, and leaves
  every cell, fill cell and place as it is (sign-off's ``[frozen]`` table, kind ``base_layers``)
- stitches a used spare flop into a chain in the same edit, with SE on ``scan_en`` and SI from its
  neighbour on the chain, since the floorplan check exempts an unchained scan flop only while its D, SI
  and SE are all tied low
- is made at both levels for a changed reset value of ``THRESHOLD``, ``FREQ_BASE`` or ``FREQ_STEP``,
  because the slice keeps its own copies of them, with one gate for each changed bit from the doubled
  groups next to the configuration registers
- uses a channel group (ties, two ``BUFx4``, two ``INVx2``, ``NAND2x1``, ``NOR2x1``) for a repair on a
  test net or a trunk in the top's channels. The 2.16 um margins along the west, east and north edges hold
  no group.

Release 1.3 metal edit
----------------------

Release 1.3 adds the read-only status bit ``STATUS[14]`` ``LIST_TRUNCATED`` (FOLIGNO-SRCH interface,
section "Registers") to the release 1.2 top, in metal and via layers alone. The slice and its views are
those of release 1.2, and so are the top's cells, places, fill, clock tree, pins and outline. The module
keeps the name ``srch_top``. ``make eco-handoff`` writes the top's views of release 1.3 into
``build/srch_top_eco/handoff/srch_top`` under the same file names as release 1.2's.

- Layers: the edit changes M2 to M5 and the vias V1 to V4. M1 and every layer from M6 up, the supply grid
  included, are those of release 1.2, which sign-off's ``[frozen]`` check holds.
- Spares used: 8 of the top's 852. The register is the spare flop ``spare_x02y00_flop_2`` in the doubled
  group beside ``u_regs``, with an ``OAI22x1`` for its next state and a ``NOR3x1``, a ``NAND3x1`` and a
  ``NAND2x1`` for the read selection from the same group. An ``INVx2``, a ``NOR3x1`` and a ``BUFx4`` of the
  group ``x10y00`` beside ``u_rank`` make the offer term, which crosses the band to the register. The
  generated record lists each spare with its place and nets (``doc/generated/srch_top_eco_edit.rst``).
- Spares left: 844, in all 60 groups. Group ``x02y00`` has 31 of its 36 cells free and ``x10y00`` 15 of
  its 18. Of the 112 spare gates within 20 um of the registers of ``u_regs``, 4 are now used.
- Scan: the new register is on chain 32, between ``u_ctl_cdc.held_read_data[17]`` and
  ``u_ctl_cdc.held_read_data[9]``, with SE on the scan enable and the same clock leaf as both. Chain 32
  grows from 2,121 to 2,122 flops, and its end-to-end inversion changes, since every SDFHx1 link inverts.
  The other 35 chains are unchanged. A tester pattern for chain 32 must take one more shift cycle.

Routing and final layout
------------------------

Detailed routing uses M2 to M7, and the fill cells follow it. The kit has no antenna rules. The final stage
extracts the routed top, runs the flow's timing and drop reports and streams the DEF with the cells' GDS
and the slice's final GDS, whose SRAMs stay empty cells. ``make top-route`` and ``make top-final`` write
``build/srch_top/route`` and ``build/srch_top/final``, and ``srch_top.png`` there is a picture of the whole
top.

Figures
-------

The ECO's top of release 1.3 (run eco-f1, ``runs/release_1_3.rst``) reads setup +95.2 ps and hold +6.9 ps
on the slice's views, static IR drop 0.789% (VDD) and 0.752% (VSS), power 307.8 mW, and flat timing of
both levels +19.3 ps (SS) and +5.9 ps (FF), +207.2 ps and +5.9 ps in shift. The new paths keep at least
+23.4 ps of hold at FF (the scan link into the spare flop) and +344.7 ps of setup at SS (the read data bit).
The full sign-off of the top at release 1.2, run top-c12 of commit 8f0479c (``runs/release_1_2.rst``), reads
setup +95.3 ps and hold +6.9 ps on the slice's views, static IR drop 0.789% (VDD) and 0.752% (VSS), power
307.8 mW, and flat timing of both levels +19.3 ps (SS) and +5.9 ps (FF). Release 1.1 (run top-c3 of commit b2dda9a) read
setup +40.5 ps and hold +6.7 ps, static IR drop 0.786% and 0.749%, power 306.3 mW, and flat timing +21.2
ps (SS) and +4.2 ps (FF). Release 1.0 (run top-c1 of commit
6efaae6) read +42.4 ps, +7.7 ps, 1.396% and 1.330%, 542.1 mW, +15.0 ps and +6.3 ps. The top's M7 straps
stand at 5.4 um, and the slice is fed at every crossing of them with its M6 straps. The table below is of the
earlier run top-r6 (commit 5abee73) and is kept for comparison.

These are the figures of the routed top on the slice's final views and GDS. The flow's figures are the
layout tool's, on its estimates at global routing and on its extraction at the final stage. Sign-off's are
those of its slack, clocks, electrical and parasitics checks on the final DEF. Its placement, macros, grid,
routing, sdc, constrained and exceptions checks pass on the same DEF, with no router marker, open or short.

==========================================  ==========
Figure                                      Value
==========================================  ==========
setup WNS, SS, global routing               +34.3 ps
setup WNS, SS, final                        +32.7 ps
setup TNS, SS, final                        0
hold WNS, FF, final                         +5.5 ps
global routing overflow                     0
router markers after detailed routing       0
cells (taps included, fill left out)        38,718
cell area (taps included)                   4,605 um2
signal wire length, vias                    232,183 um, 252,983
sign-off setup, functional, SS / TT / FF    +42.1 / +212.3 / +260.1 ps
sign-off setup, shift, SS                   +199.1 ps
sign-off hold, both modes, FF / SS          +5.2 / +16.7 ps
sign-off clock latency, skew, port skew     388 / 123 / 115 ps
==========================================  ==========

The worst setup paths are the divider steps of ``u_norm`` inside the band, and the worst hold paths are the
scan links between the occupancy registers of ``u_links`` and the front-end inputs.

Flat timing at the final stage, both levels on their extracted parasitics, reads +5.2 ps at SS (a path
inside ``u_slice_3``) and +2.0 ps at FF. On the row 3 trunks it gives at SS +214.0 and +205.5 ps on the
broadcast (columns 0 and 1), +269.6 and +143.1 ps on the result lanes and +430.9 and +394.7 ps on the
readies, and at FF +153.0, +156.5, +151.7, +151.8, +137.5 and +153.6 ps in the same order. Flat timing
counts port budgets from the mean clock arrival of the registers of both levels, not of the band alone, so
its port paths read differently from the top's own figures.

Flat timing across both levels (``make flat-timing``) reads both netlists, links the top over the eight
slices, reads each level's parasitics (the slice's once for each copy) and times both modes, setup at SS
and hold at SS and FF.
Until a level is extracted it uses the estimates from its latest layout.
