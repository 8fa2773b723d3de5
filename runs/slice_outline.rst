Slice outline at 54% and the register branch
============================================

Runs slice-r7 to slice-r9 rebuilt the slice from the floorplan on the outline that the specification's
utilization at start gives, and closed its register branch again. Timing figures are those of
``signoff run signoff/srch_slice.toml --only slack`` (folders ``build/signoff/s4_slack``, ``s5_slack`` and
``s6_slack``).

Outline
-------

The first core (3,075 sites, 166.05 x 157.14 um) was sized from the cell area before the scan swap and
stood at 55.5% against 54%. After the swap the cells take 4,190 um2 beside 10,286 um2 of macros, so the
core needs 26,807 um2. The core kept its 582 rows and was widened to 3,162 sites (170.748 um). The floor
plan check now reads::

  PASS utilization: 54.0% of a core of 26831 um2 at the floorplan, target 54% within one point

The extra 4.7 um went to the channel between the two accumulator pairs, the widest pin-access gap (23.1
to 27.3 um after the move below), and to the east edge. The top's die grew by twice the slice's width, to 361.8 x 704.16 um.

Register branch
---------------

On the new tree the branch from ``bc_in_*`` to its input register missed both ways (slice-r7)::

  fail setup/func/SS: -0.004914 ns, bc_in_data[60] to u_ctrl.word[60]$_DFF_P_/D; 3 of 12294 endpoints miss
  fail hold/func/FF: -0.001402 ns, bc_in_valid to u_ctrl.word_valid$_SDFF_PP0_/D; 9 of 12294 endpoints miss

The input delays count from a register near the mean clock arrival, and the port registers stand on an
ungated branch of the tree. At SS they were clocked 35 ps before the reference register, and at FF 27 ps
after it, which narrows the window from both sides. Most registers sit behind the clock gates, which were
LVT and RVT while the tree buffers are SLVT, so the gates were taken to SLVT before the tree is built and
the repairs were kept from choosing another threshold (slice-r8). The spread stayed (38 ps early at SS, 21 ps late at
FF) and the misses too (-5.2 ps setup, -1.5 ps hold), because the launch is an input delay with a
reference pin and gets no reconvergence credit: OCV acts on the whole of both clock paths.

The window was then widened at the register itself (slice-r9). Where setup fails, the route stage swaps
the port register to its SLVT twin, whose setup time at SS is shorter (33 ps on ``SDFHx1`` RVT, 13 ps on its SLVT twin), before it
swaps the cells of the branch. Where hold then falls short of 2.5 ps, SLVT cells of the branch go back to
LVT or RVT as long as setup keeps 3 ps. The layout tool read the branch at +0.6 ps setup and +2.3 ps hold.

==========================  ===============  ===============  ===============
Figure                      slice-r7         slice-r8         slice-r9
==========================  ===============  ===============  ===============
change                      outline 54%      SLVT clock       SLVT port
                                             gates            registers, hold
                                                              pass
setup func SS               -4.9 ps          -5.2 ps          +2.7 ps
hold func FF                -1.4 ps          -1.5 ps          +1.2 ps
endpoints missing           3 setup, 9 hold  7 setup, 15      0
                                             hold
==========================  ===============  ===============  ===============

Both margins are thin, so a later change of the tree can open the branch again. The route stage's
report (``5_route_timing.rpt``) gives the branch's worst setup and hold on each run.

Supply drop (slice-s4 and after)
--------------------------------

The full run slice-s4 on the layout of slice-r9 passed 27 checks, among them slack, drc, lvs, gatesim,
mutants, coverage and the 13 planted faults of the project's own checks, and failed one::

  fail drop/VDD: 0.78786 % (at most 0.4), 5.51 mV at clkbuf_4_2__f_clk (118.152, 10.53)

The worst nodes were a clump of four clock-tree buffers at the end of a row that the halo of accumulator
bank 2 cuts short, 4.7 um of rail from the last M5 strap that the row crosses (the drop two rows away from
the clump was under 1.1 mV). Moving the second accumulator pair to 120.75 um put a strap pair just before
that row end, and the hotspot moved to the next clump beside bank 1 (0.52% VDD, 0.50% VSS, run of
``--only slack,ir`` in ``build/signoff/s7_probe``). The M3 straps, which tap the rails between the M5
straps, now stand at 5.376 um instead of 10.752 um, so no cell is more than about 1.5 um of rail from a tap.

That run's layout also showed the limit of threshold swaps on the register branch: ``u_ctrl.word[56]`` had
five SLVT hold buffers, 13.7 ps of hold at FF and -7.1 ps of setup at SS. The route stage now removes a
hold buffer of a branch whose setup misses its margin where the hold slack covers the buffer's delay and
the margin, and routes the net again (``flow/scripts/slice_route_timing.tcl``). On the layout of slice-r10
(M3 at 5.376 um) the layout tool reads the branch at +1.3 ps setup and +2.4 ps hold, with no buffer to
remove.

Run slice-s5 (recording, layout of 33b21f2) passed 26 checks, the 13 planted faults of the own checks
among them, and wrote ``runs/signoff.csv``. It failed two: hold at FF on ten register-branch endpoints
(-0.9 ps, the layout tool read +2.4 ps) and the VDD drop (0.411% against 0.4%, at a cell beside accumulator
bank 1; 0.79% before the M3 change). Setup at SS is +7.2 ps, power 67.5 mW.
