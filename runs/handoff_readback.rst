.. Written by scripts/handoff_record.py (make handoff-readback) from build/handoff/readback.

Hand-off read-back, run handoff-r1
==================================

Run handoff-r1 was made from commit fe454a7. The working tree had uncommitted changes. It read the hand-off
views of both levels from ``build/handoff`` as an integrator reads them, in a fresh OpenROAD session for
each level and corner. Each session read the technology and cell LEF, the Liberty of its corner, the level's
final netlist, its SPEF and its functional SDC. The top was read with the slice's hand-off LEF and Liberty
in place of the slice, as the chip will read it. Every loaded net was annotated in every session.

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
     - +1.7
     - +2.1
     - +2.3
     - -0.7
     - ``u_ctrl.word[37]$_DFF_P_/D``
   * - ``srch_slice``
     - fast
     - hold
     - +3.6
     - +2.3
     - +1.9
     - +1.6
     - ``u_ctrl.word[3]$_DFF_P_/D``
   * - ``srch_top``
     - slow
     - setup
     - +29.0
     - +35.1
     - +35.1
     - -6.1
     - ``u_norm.g_step[7].g_radix4.g_carry.remainder[25]$_DFF_P_/D``
   * - ``srch_top``
     - fast
     - hold
     - +5.3
     - +5.3
     - +5.3
     - +0.0
     - ``u_norm.g_hypothesis[14].g_root[0].sum[20]$_DFF_P_/SI``

The largest difference is 6.1 ps. The views cannot match sign-off to the picosecond, for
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
     - 46,427,844
   * - ``srch_slice``
     - LEF abstract
     - ``srch_slice.lef``
     - 100,818
   * - ``srch_slice``
     - Liberty, slow
     - ``srch_slice_slow.lib``
     - 1,542,156
   * - ``srch_slice``
     - Liberty, typical
     - ``srch_slice_typical.lib``
     - 1,533,926
   * - ``srch_slice``
     - Liberty, fast
     - ``srch_slice_fast.lib``
     - 1,498,555
   * - ``srch_slice``
     - netlist
     - ``srch_slice.v``
     - 3,654,345
   * - ``srch_slice``
     - SPEF, nominal RC
     - ``srch_slice_nominal.spef``
     - 47,808,536
   * - ``srch_slice``
     - SDC, func
     - ``srch_slice_func.sdc``
     - 259,527
   * - ``srch_slice``
     - SDC, shift
     - ``srch_slice_shift.sdc``
     - 260,708
   * - ``srch_slice``
     - port budgets
     - ``srch_slice_budgets.txt``
     - 2,590
   * - ``srch_top``
     - GDS
     - ``srch_top.gds``
     - 96,603,100
   * - ``srch_top``
     - LEF abstract
     - ``srch_top.lef``
     - 51,160
   * - ``srch_top``
     - Liberty, slow
     - ``srch_top_slow.lib``
     - 635,833
   * - ``srch_top``
     - Liberty, typical
     - ``srch_top_typical.lib``
     - 639,688
   * - ``srch_top``
     - Liberty, fast
     - ``srch_top_fast.lib``
     - 620,594
   * - ``srch_top``
     - netlist
     - ``srch_top.v``
     - 3,066,865
   * - ``srch_top``
     - SPEF, nominal RC
     - ``srch_top_nominal.spef``
     - 33,041,676
   * - ``srch_top``
     - SDC, func
     - ``srch_top_func.sdc``
     - 120,635
   * - ``srch_top``
     - SDC, shift
     - ``srch_top_shift.sdc``
     - 119,440

Not checked
-----------

- The shift mode's SDC, the typical corner and the top's own LEF and Liberty were written but not read
  back. The top's LEF was held to its pin edge, pin layer and supply pins by ``scripts/check_handoff_lef.tcl``.
- The GDS files are copies of the final streams and were not compared with the LEF views.
- The layout will be rebuilt on a changed power grid. ``make handoff-readback HANDOFF_RUN=<run>`` writes
  the views and this record again.
