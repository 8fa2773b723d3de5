.. Written by scripts/handoff_record.py (make handoff-readback) from build/handoff/readback.

Hand-off read-back, run handoff-r6
==================================

Run handoff-r6 was made from commit 8f0479c. The working tree was clean. It read the hand-off views of both
levels from ``build/handoff`` as an integrator reads them, in a fresh OpenROAD session for each level and
corner. Each session read the technology and cell LEF, the Liberty of its corner, the level's final netlist,
its SPEF and its functional SDC. The top was read with the slice's hand-off LEF and Liberty in place of the
slice, as the chip will read it. Every loaded net was annotated in every session. The top was also read on
its own LEF and Liberty, with and without its crossing bounds.

The figures beside the read-back are those of each level's last full sign-off run
(``build/signoff/<level>/report.json``, figures ``setup_slack_func_SS_ns`` and ``hold_slack_func_FF_ns``),
not a fresh timing report of the final database. Each session ran a second time with sign-off's own
parasitics of that corner in place of the hand-off SPEF. The difference column is the read-back's less
sign-off's, and the endpoint is that of the read-back on the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Check
     - Read back (ps)
     - On sign-off's parasitics (ps)
     - Sign-off (ps)
     - Difference (ps)
     - Worst endpoint
   * - ``srch_slice``
     - slow
     - setup
     - +12.6
     - +13.5
     - +13.2
     - -0.6
     - ``u_ctrl.word[47]$_DFF_P_/D``
   * - ``srch_slice``
     - fast
     - hold
     - +7.0
     - +5.9
     - +4.3
     - +2.7
     - ``u_ctrl.word[31]$_DFF_P_/D``
   * - ``srch_top``
     - slow
     - setup
     - +89.1
     - +95.2
     - +95.3
     - -6.2
     - ``u_norm.g_step[10].digits[0]$_DFF_P_/D``
   * - ``srch_top``
     - fast
     - hold
     - +5.9
     - +6.9
     - +6.9
     - -1.0
     - ``u_rank.g_entry[15].stored[48]$_DFF_P_/SI``

The largest difference is 6.2 ps. The views cannot match sign-off to the picosecond, for
reasons that they carry by design:

- The SPEF is the flow's extraction of the final database with the kit's rules. Sign-off extracts the
  database again with its own via resistances. The read-back on sign-off's parasitics shows this share.
- The SDC of each mode counts the port budgets from one register chosen for all three corners at once,
  so that one file serves every corner. Sign-off chooses the register nearest the mean arrival at each
  corner on its own. What remains between the read-back on sign-off's parasitics and sign-off is this
  share, on port paths only.
- The slice's timing rests on the SRAMs' typical-only models with a 10% derate, and the top's on the
  slice's Liberty, so the figures of both levels are estimates.

The layout tool was tried first, in run handoff-r1, and read the slice's views at -13.2 ps of setup at slow,
on the result link from ``res_in_data[38]`` to ``res_out_data[102]``, which OpenROAD reads at +19.1 ps on the
same files. The tool takes the reference pin's clock arrival late at the launch and early at the capture
of a port-to-port path and gives no reconvergence credit for it. The read-back therefore runs in OpenROAD.

Crossing bounds
---------------

The top's Liberty view carries no exception that names an end clock. ``srch_top_bounds.sdc`` gives the
bounds of the register port's handshake, of the resets and of ``scan_en`` on the top's own ports and
clocks, taken from its SDC as written (FOLIGNO-SRCH integration notes, section "Crossing bounds"). The
netlist sessions read the file after the functional SDC, which already holds every bound but that of
``scan_en``, and their worst path must stay where it was. ``scan_en`` is held at 0 there, so its rows are
read with that case analysis lifted. The Liberty sessions place the top's Liberty cell in a wrapper with
the top's port names, take the clocks, port delays and loads of the functional SDC without its exceptions
and case analysis, and read every bound before and after the file. Their port delays count from the clock
pins, because the reference register lies inside the view.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Check
     - Without bounds (ps)
     - With bounds (ps)
     - Worst endpoint
   * - netlist, hand-off SPEF
     - slow
     - setup
     - +89.1
     - +89.1
     - ``u_norm.g_step[10].digits[0]$_DFF_P_/D``
   * - netlist, sign-off parasitics
     - slow
     - setup
     - +95.2
     - +95.2
     - ``u_norm.g_step[10].digits[0]$_DFF_P_/D``
   * - Liberty and LEF
     - slow
     - setup
     - +206.6
     - +206.6
     - ``cand_valid``
   * - netlist, hand-off SPEF
     - fast
     - hold
     - +5.9
     - +5.9
     - ``u_rank.g_entry[15].stored[48]$_DFF_P_/SI``
   * - netlist, sign-off parasitics
     - fast
     - hold
     - +6.9
     - +6.9
     - ``u_links.g_link[1].ready$_DFF_P_/SI``
   * - Liberty and LEF
     - fast
     - hold
     - +16.4
     - +16.4
     - ``u_srch_top/ctl_wdata[25]``

Each bound's worst slack follows, setup at slow and hold at fast. A cut bound must leave no path once the
file is read, and every other bound must time a path in the netlist, and in the view wherever the view has
an arc for it. The register port's crossing lies inside the view, which has no arc for it.

.. list-table::
   :header-rows: 1

   * - Bound
     - Check
     - Netlist, hand-off SPEF (ps)
     - Netlist, sign-off parasitics (ps)
     - Liberty, without bounds (ps)
     - Liberty, with bounds (ps)
   * - register port, ``clk`` to ``ctl_clk``
     - setup (max delay)
     - +671.1
     - +675.1
     - no path
     - no path
   * - register port, ``ctl_clk`` to ``clk``
     - setup (max delay)
     - +216.4
     - +219.4
     - no path
     - no path
   * - ``rst_n``
     - setup (max delay)
     - +753.2
     - +760.0
     - no path
     - +1,150.5
   * - ``ctl_rst_n``
     - setup (max delay)
     - +743.5
     - +744.5
     - no path
     - +813.1
   * - ``scan_en`` into ``clk``
     - hold
     - +30.5
     - +28.0
     - +101.1
     - +101.1
   * - ``scan_en`` into ``ctl_clk``
     - hold (cut)
     - no path
     - no path
     - +358.6
     - no path

Without the file the view leaves ``rst_n`` and ``ctl_rst_n`` untimed. It times the arc of ``scan_en`` into
``ctl_clk`` as an ordinary crossing, which sign-off cuts, at +358.6 ps. Where the view and the netlist
differ on a bound, the view's arc holds the top's clock tree as one insertion delay, and the view counts
port delays from its clock pin, while a reset bound ignores clock latency. The netlist's figures are the
ones that sign-off's constraints give.

The planted fault, the bounds file without its reset lines, was refused with this message::

    crossing bounds FAIL in the liberty view: reset_main (none, timed expected), reset_control (none, timed expected)

Views
-----

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - File
     - Bytes
   * - ``srch_slice``
     - GDS
     - ``srch_slice.gds``
     - 45,947,626
   * - ``srch_slice``
     - LEF abstract
     - ``srch_slice.lef``
     - 100,818
   * - ``srch_slice``
     - Liberty, slow
     - ``srch_slice_slow.lib``
     - 1,538,021
   * - ``srch_slice``
     - Liberty, typical
     - ``srch_slice_typical.lib``
     - 1,542,093
   * - ``srch_slice``
     - Liberty, fast
     - ``srch_slice_fast.lib``
     - 1,518,630
   * - ``srch_slice``
     - netlist
     - ``srch_slice.v``
     - 3,706,046
   * - ``srch_slice``
     - SPEF, nominal RC
     - ``srch_slice_nominal.spef``
     - 47,481,756
   * - ``srch_slice``
     - SDC, func
     - ``srch_slice_func.sdc``
     - 259,600
   * - ``srch_slice``
     - SDC, shift
     - ``srch_slice_shift.sdc``
     - 260,781
   * - ``srch_slice``
     - port budgets
     - ``srch_slice_budgets.txt``
     - 2,590
   * - ``srch_top``
     - GDS
     - ``srch_top.gds``
     - 96,960,624
   * - ``srch_top``
     - LEF abstract
     - ``srch_top.lef``
     - 51,160
   * - ``srch_top``
     - Liberty, slow
     - ``srch_top_slow.lib``
     - 649,216
   * - ``srch_top``
     - Liberty, typical
     - ``srch_top_typical.lib``
     - 621,340
   * - ``srch_top``
     - Liberty, fast
     - ``srch_top_fast.lib``
     - 605,396
   * - ``srch_top``
     - netlist
     - ``srch_top.v``
     - 3,196,960
   * - ``srch_top``
     - SPEF, nominal RC
     - ``srch_top_nominal.spef``
     - 33,742,608
   * - ``srch_top``
     - SDC, func
     - ``srch_top_func.sdc``
     - 124,973
   * - ``srch_top``
     - SDC, shift
     - ``srch_top_shift.sdc``
     - 123,778
   * - ``srch_top``
     - SDC, crossing bounds
     - ``srch_top_bounds.sdc``
     - 1,171

Not checked
-----------

- The shift mode's SDC and the typical corner were written but not read back, and the top's own LEF and
  Liberty only in the wrapper. The top's LEF was held to its pin edge, pin layer and supply pins by
  ``scripts/check_handoff_lef.tcl``.
- The GDS files are copies of the final streams and were not compared with the LEF views.
- The layout will be rebuilt on a changed power grid. ``make handoff-readback HANDOFF_RUN=<run>`` writes
  the views and this record again.
