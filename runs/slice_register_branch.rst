Register branch clocking, a hold ECO, and a strap pair beside accumulator bank 1
================================================================================

Runs slice-r11 to slice-r13 and the sign-off runs slice-s6a, slice-s6b and slice-s6 closed the two misses
of slice-s5 (commit 33b21f2): hold at FF on the register branch (-0.9 ps on ten endpoints) and the VDD drop
(0.411% against 0.4%). Timing figures are the layout tool's unless marked as sign-off's.

Cause of the hold miss
----------------------

The register branch carries ``bc_in_*``, ``slice_id``, ``rst_n`` and ``res_out_ready[0]`` into their first
registers against a budget of 727 ps at SS and a minimum input delay of 0, both counted from the register
nearest the mean clock arrival. That reference is a register behind a clock gate; the branch registers
sit on the ungated tree. In slice-s5 (path of ``bc_in_data[60]`` read on that layout) the capture register
was clocked 18 ps before the reference at SS and 12.5 ps after it at FF, nominal. The gated path's delay
grows by a factor of about 1.7 from FF to SS, the ungated path's, with its long wires, by about 1.4. With
5% OCV on both clocks and no reconvergence credit for an input delay that names a reference pin, the
window between the budget and hold was a few picoseconds wide.

Two further findings from reading the paths of slice-s5:

- The layout tool and sign-off each pick the reference register in their own timing. They picked
  different registers (``u_accum.read_data[6][17]`` and ``u_window.write_data[107]``), and on the branch
  sign-off read hold 3.1 to 3.5 ps worse and setup 5 to 7 ps better than the layout tool.
- A threshold step on a branch buffer (SLVT to LVT, LVT to RVT) adds about four times as much delay at SS
  as at FF, so the old hold pass, which only slowed SLVT cells, spent about 4 ps of setup for 1 ps of hold.
  An added SLVT buffer costs about 19 ps at SS for 8.5 ps at FF.

Changes
-------

- CTS hook (``flow/scripts/slice_cts_repair.tcl``): after the constraints are read on the built tree,
  each branch register moves to the ungated leaf net within 20 um whose registers come nearest the mean
  clock arrival at both corners, wire counted at 0.2 ps/um, where that gains 2 ps; at most four go to one
  leaf. In slice-r13 it moved 7 of 70 registers, and the worst distance from the mean went from 8.1 to
  6.0 ps at the clock tree stage.
- Hold pass (``flow/scripts/slice_port_branch.tcl``): one threshold step at a time over the branch's cells
  and its register, the step that reaches the hold margin with the most setup left, or else the one with
  the most hold for its setup.
- Route-stage ECO (``flow/scripts/slice_route_timing.tcl``): a branch that still misses the hold margin
  has its cells and register set to SLVT and an SLVT buffer put before the register's data pin, where
  setup can pay for it; only the new buffers move in legalization, and the touched nets are routed again.
  The threshold pass then runs again on the extracted routing.
- Margins at the route stage: hold 5 ps and setup -1.5 ps, from the offsets measured between the two
  tools.

Runs
----

- slice-r11 (M3 strap offset moved from 2.70 to 3.30 um to put a strap pair beside bank 1's halo): the
  placement and tree came out differently, and the route stage read the branch at -18.6 ps of setup and
  -4.4 ps of hold. The offset went back to 2.70 um; the strap pair was added on its own in slice-r13.
- slice-r12 (offset 2.70 um, route margins setup -4 ps and hold 6 ps): the ECO added 27 buffers, and the
  layout tool read the branch at -3.8 ps and +4.7 ps. Sign-off slack (run slice-s6a,
  ``signoff run ... --only slack``): hold passes at +3.3 ps, setup fails by 1.0 ps at
  ``u_ctrl.word[52]``. There sign-off read setup 2.7 ps better and hold 1.4 ps worse than the layout tool.
- slice-r13 (one more M3 strap pair at 95.556 um, route margins setup -1.5 ps and hold 5 ps): the ECO was
  not needed (0 buffers); the layout tool reads the branch at -1.4 ps and +5.4 ps. Sign-off slack (run
  slice-s6b): setup +2.3 ps at SS, hold +1.9 ps at FF.
- slice-s6 (full, recording, layout of slice-r13, commit c49ce9d): 27 checks passed, among them slack,
  ir (VDD 0.254%, VSS 0.319%), drc, lvs, gatesim, mutants (26 of 30 and the control bar), coverage and
  the 13 planted faults. The verdict was FAIL only because the pending rows of the two fixed misses were
  still listed; they were removed and the run repeated as slice-s7 (see ``runs/README.rst``).

IR drop
-------

The worst VDD node of slice-s5 was at the left end of the rows that begin right of bank 1's halo
(x = 95.4 um, y = 10.53 um), under the clock root's buffers, whose rail ran 2.8 um from the first tap (an
M5 strap at 98.2 um). The extra M3 pair at 95.556 and 95.844 um feeds those rows 0.13 um from the halo.
Slice-s6 read the worst VDD node at an SRAM pin (1.78 mV, 0.254%), and the VSS figure is unchanged.

Open
----

The branch's window stays narrow: +2.3 ps of setup and +1.9 ps of hold in sign-off. The margins are fitted
to offsets measured between the layout tool and sign-off on two layouts, and a later layout can move them;
the route-stage ECO is the remedy where the threshold steps cannot reach the hold margin.
