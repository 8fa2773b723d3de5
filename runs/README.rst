Runs
====

Every run that reached a stage worth recording, in order. Figures are the layout tool's at the end of the
stage: setup at SS with 5% OCV and 27 ps uncertainty, hold at FF with 8 ps (from the clock tree on;
placement figures use ideal clocks and hold is not yet repaired there). Top figures rest on the slice's
views and are estimates. Overflow is global routing's, in tracks over the adjusted capacity. Area is the
standard-cell area with taps. The records beside this table give cause and fix for the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - slice-p0
     - 8bc1cd2
     - slice
     - place
     - -76.9
     - -8,047
     - -8.9
     -
     -
     - 25,068
     - ``slice_placement.rst``
   * - slice-p2
     - 56e32b7
     - slice
     - place
     - +7.6
     - 0
     - -6.6
     -
     -
     - 27,346
     - ``slice_placement.rst``
   * - slice-c1
     - 56e32b7
     - slice
     - clock tree
     - -36.2
     - -9,572
     - -65.3
     -
     -
     -
     - ``slice_clock_tree.rst``
   * - slice-c4
     - 56e32b7
     - slice
     - clock tree
     - -9.8
     - -2,066
     - +2.1
     -
     -
     -
     - ``slice_clock_tree.rst``
   * - slice-g1
     - 56e32b7
     - slice
     - global route
     - -36.5
     - -3,537
     - +0.8
     - 449
     -
     -
     - ``slice_global_route.rst``
   * - slice-f1
     - acd8e0d
     - slice
     - detailed route
     - -8.2 (1)
     - -75
     - +5.7
     - 19 (2)
     - 0
     - 29,275
     - ``slice_global_route.rst``
   * - slice-s1
     - acd8e0d
     - slice
     - sign-off (full)
     - -1.7 (sign-off)
     - -4.1
     - +6.4
     - 0
     - 0
     - 29,275
     - ``slice_signoff_1.rst``
   * - slice-s2
     - 5abee73
     - slice
     - sign-off (full)
     - +6.3 (sign-off)
     - 0
     - +1.4
     - 0
     - 0
     - -
     - ``slice_signoff_2.rst``
   * - slice-s3
     - 64c3f39
     - slice
     - sign-off (full)
     - pass
     - 0
     - pass
     - 0
     - 0
     - -
     - ``slice_signoff_2.rst``
   * - top-2
     - 8bc1cd2
     - top
     - place
     - -872.7
     - -35,232
     -
     -
     -
     - 36,204
     - ``top_placement.rst``
   * - top-2b
     - 56e32b7
     - top
     - place
     - 0.0
     - 0
     - -9.0
     -
     -
     - 36,207
     - ``top_placement.rst``
   * - top-5
     - 56e32b7
     - top
     - global route
     - -86.8
     - -5,326
     - -42.3
     - 0
     -
     - 43,214
     - ``top_clock_tree.rst``
   * - top-12
     - acd8e0d
     - top
     - global route
     - -26.2
     - -26.2
     - +6.7
     - 0
     -
     - 38,644
     - ``top_clock_tree.rst``
   * - top-r6
     - 5abee73
     - top
     - final, sign-off timing items
     - +42.1 (sign-off)
     - 0
     - +5.2
     - 0
     - 0
     - 22,424
     - ``top_route.rst``
   * - slice-r7
     - 3062fef
     - slice
     - final, sign-off slack
     - -4.9 (sign-off)
     - -12.5
     - -1.4
     - 0
     - 0
     - 27,299
     - ``slice_outline.rst``
   * - slice-r8
     - 3062fef
     - slice
     - final, sign-off slack
     - -5.2 (sign-off)
     - -18.7
     - -1.5
     - 0
     - 0
     - -
     - ``slice_outline.rst``
   * - slice-r9
     - 3062fef
     - slice
     - final, sign-off slack
     - +2.7 (sign-off)
     - 0
     - +1.2
     - 0
     - 0
     - -
     - ``slice_outline.rst``
   * - slice-s4
     - 3062fef
     - slice
     - sign-off (full)
     - +2.7 (sign-off)
     - 0
     - +1.2
     - 0
     - 0
     - -
     - ``slice_outline.rst``
   * - slice-s5
     - 33b21f2
     - slice
     - sign-off (full, recording)
     - met (sign-off)
     - 0
     - -0.9
     - 0
     - 0
     - 27,260
     - ``slice_outline.rst``
   * - top-r7
     - 3062fef
     - top
     - final, flat timing
     - +20.5 (flat)
     - 0
     - -17.0 (flat)
     - 0
     - 0
     - 19,973
     - ``top_signoff.rst``
   * - top-r8
     - 3062fef
     - top
     - final, flat timing
     - +14.5 (flat)
     - 0
     - -0.1 (flat)
     - 0
     - 0
     - 19,923
     - ``top_signoff.rst``
   * - top-r10
     - 33b21f2
     - top
     - final, sign-off without levels
     - -25.7 (flat)
     - -
     - +4.8 (flat)
     - 0
     - 0
     - 19,984
     - ``top_signoff.rst``
   * - slice-r11
     - c49ce9d (offset 3.30)
     - slice
     - final
     - -19.0
     - -1,965
     - -4.4
     - 0
     - 0
     - -
     - ``slice_register_branch.rst``
   * - slice-r12
     - c49ce9d (margins -4 / 6)
     - slice
     - final, sign-off slack (slice-s6a)
     - -1.0 (sign-off)
     - -1.1
     - +3.3 (sign-off)
     - 0
     - 0
     - -
     - ``slice_register_branch.rst``
   * - slice-r13
     - c49ce9d
     - slice
     - final, sign-off slack (slice-s6b)
     - +2.3 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 29,933 (3)
     - ``slice_register_branch.rst``
   * - slice-s6
     - c49ce9d
     - slice
     - sign-off (full, recording)
     - +2.3 (sign-off)
     - 0
     - +1.9
     - 0
     - 0
     - 29,933 (3)
     - ``slice_register_branch.rst``
   * - slice-s7
     - 76cad63 (layout of c49ce9d)
     - slice
     - sign-off (full, recording): SIGNOFF PASS
     - +2.3 (sign-off)
     - 0
     - +1.9
     - 0
     - 0
     - 29,933 (3)
     - ``slice_register_branch.rst``
   * - top-r11
     - c49ce9d
     - top
     - final, flat timing, sign-off
     - +12.9 (flat)
     - 0
     - +8.0 (flat)
     - 0
     - 0
     - 24,489 (4)
     - ``top_signoff.rst``
   * - top-s1
     - c49ce9d
     - top
     - sign-off (full) on top-r11
     - +22.7 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 13,925 (5)
     - 24,489 (4)
     - ``top_signoff.rst``
   * - top-r12
     - 8d3b5f7
     - top
     - final, flat timing
     - +13.8 (flat)
     - 0
     - +5.3 (flat)
     - 0
     - 0
     - -
     - ``top_signoff.rst``
   * - slice-s8
     - 8d3b5f7 (layout of c49ce9d)
     - slice
     - sign-off (full, recording): SIGNOFF PASS
     - +2.3 (sign-off)
     - 0
     - +1.9
     - 0
     - 0
     - 29,922 (6)
     - ``slice_register_branch.rst``
   * - top-s2
     - 8d3b5f7
     - top
     - sign-off (full, recording) on top-r12
     - +35.1 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 13,853 (5)
     - -
     - ``top_signoff.rst``
   * - top-s3
     - 19859f9 (layout of 8d3b5f7)
     - top
     - sign-off (full, recording) on top-r12: SIGNOFF OPEN
     - +35.1 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 13,853 (5)
     - -
     - ``top_signoff.rst``
   * - top-f1
     - 4f5c124
     - top
     - sign-off (bench, coverage, mutants) with the run ``test_mode``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_signoff.rst``
   * - top-d1
     - f8e47c0 (layout rebuilt, as top-r12)
     - top
     - sign-off (drc alone), sign-off command 1.6d
     - -
     - -
     - -
     - -
     - 13,853 (5)
     - -
     - ``top_signoff.rst``
   * - slice-s9
     - 4ea628a (layout rebuilt from the committed files)
     - slice
     - sign-off (full, recording): SIGNOFF PASS
     - +2.3 (sign-off)
     - 0
     - +1.9
     - 0
     - 0
     - 29,922 (6)
     - ``top_signoff.rst``
   * - top-s4
     - 4ea628a (layout rebuilt from the committed files)
     - top
     - sign-off (full): SIGNOFF FAIL on two faults
     - +35.1 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 13,853 (5)
     - -
     - ``top_signoff.rst``
   * - top-s5
     - 3bc87da (layout of top-s4)
     - top
     - sign-off (full, recording): SIGNOFF OPEN
     - +35.1 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 13,853 (5)
     - -
     - ``top_signoff.rst``
   * - slice-l1
     - working tree of 091b72f with the landing hook (committed as 5fa3b9b)
     - slice
     - sign-off (full): SIGNOFF FAIL, setup only
     - -3.5 (sign-off)
     - -6.6
     - +9.3 (sign-off)
     - 0
     - 0
     - -
     - ``closure.rst``
   * - top-l1
     - the same
     - top
     - sign-off drc alone: PASS
     - -
     - -
     - -
     - 0
     - 0 (5)
     - -
     - ``closure.rst``
   * - slice-m1
     - working tree, setup margin 6
     - slice
     - sign-off timing alone: PASS
     - +1.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - -
     - -
     - ``closure.rst``
   * - slice-m2
     - c0e1a9f
     - slice
     - sign-off timing alone: PASS
     - +4.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - -
     - -
     - ``closure.rst``
   * - top-n1
     - working tree of 091b72f with the new lookup stage
     - top
     - sign-off rtl, equiv, bench and timing: PASS
     - +50.7 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - -
     - -
     - ``closure.rst``
   * - top-s6a
     - a6a719b
     - top
     - sign-off (full, recording), stopped: electrical failed
     - +42.4 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - -
     - -
     - ``closure.rst``
   * - slice-s10
     - b39f4b9
     - slice
     - sign-off (full, recording): SIGNOFF PASS
     - +4.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 25,057
     - ``closure.rst``
   * - top-s6
     - b39f4b9
     - top
     - sign-off (full, recording): 29 pass, levels failed (slice report being written)
     - +42.4 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 17,946
     - ``closure.rst``
   * - top-s6p
     - b39f4b9
     - top
     - sign-off levels, power, ir: PASS (recording)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``closure.rst``
   * - flat-b1
     - 1c3c7d4
     - both
     - flat timing and bus report
     - +13.8 (flat)
     - 0
     - +5.3 (flat)
     - -
     - -
     - -
     - ``doc/generated``
   * - handoff-r1
     - fe454a7
     - both
     - hand-off views read back
     - +1.7 slice, +29.0 top
     - -
     - +3.6 slice, +5.3 top
     - -
     - -
     - -
     - ``handoff_readback.rst``
   * - slice-c1
     - 6efaae6 (clean checkout, make signoff)
     - slice
     - sign-off (full): SIGNOFF PASS
     - +4.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 25,057
     - ``closure.rst``
   * - top-c1
     - 6efaae6 (clean checkout, make signoff)
     - top
     - sign-off (full): SIGNOFF PASS
     - +42.4 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 17,946
     - ``closure.rst``
   * - slice-rel
     - 6efaae6
     - slice
     - sign-off --release: SIGNOFF PASS
     - +4.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 25,057
     - ``closure.rst``
   * - top-rel
     - 6efaae6
     - top
     - sign-off --release: SIGNOFF PASS
     - +42.4 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 17,946
     - ``closure.rst``
   * - flat-c1
     - 6efaae6
     - both
     - flat timing and bus report
     - +15.0 (flat)
     - 0
     - +6.3 (flat)
     - -
     - -
     - -
     - ``doc/generated``
   * - handoff-r2
     - 6efaae6
     - both
     - hand-off views read back
     - +1.8 slice, +35.7 top
     - -
     - +9.8 slice, +6.3 top
     - -
     - -
     - -
     - ``handoff_readback.rst``
   * - slice-xb1
     - 47e325b (1.1 RTL)
     - slice
     - sign-off (bench, coverage) with the extra bench ``two_periods``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``extra_bench.rst``
   * - slice-xb2
     - 47e325b (1.1 RTL)
     - slice
     - sign-off (mutants) with the extra bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``extra_bench.rst``
   * - top-xb1
     - 47e325b (1.1 RTL)
     - top
     - sign-off (coverage) with the extra bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``extra_bench.rst``
   * - top-xb2
     - 47e325b (1.1 RTL)
     - top
     - sign-off (mutants) with the extra bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``extra_bench.rst``
   * - handoff-r3
     - 6efaae6 databases, 1.1 hand-off scripts
     - both
     - hand-off views read back, with the top's crossing bounds
     - +1.8 slice, +35.7 top
     - -
     - +9.8 slice, +6.3 top
     - -
     - -
     - -
     - ``handoff_readback.rst``
   * - slice-pw0
     - 19b55cd (databases of 6efaae6)
     - slice
     - power of the whole workload, release databases: 67.45 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_recovery.rst``
   * - slice-pw1-in
     - 19b55cd (databases of 6efaae6)
     - slice
     - power of the workload's in-window slots: 70.37 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_recovery.rst``
   * - slice-pw1-out
     - 19b55cd (databases of 6efaae6)
     - slice
     - power of 150 slots before the window: 62.07 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_recovery.rst``
   * - top-pw1-in
     - 19b55cd (databases of 6efaae6)
     - top
     - power of the in-window slots, slices at slice-pw1-in: 565.45 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_recovery.rst``
   * - top-pw1-out
     - 19b55cd (databases of 6efaae6)
     - top
     - power of the slots before the window, slices at slice-pw1-out: 499.07 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_recovery.rst``
   * - slice-t1
     - 2a96af9 (working tree)
     - slice
     - clock tree: SRAM gates where the placer left them (``ICGx1``, 127 to 169 ps), SRAMs +52 to +112 ps from the registers' mean
     - -
     - -
     - -
     - -
     - -
     - 25,264
     - ``release_1_1.rst``
   * - slice-t2
     - 2a96af9
     - slice
     - sign-off (slack, clocks, electrical): gates at the SRAM pins
     - -11.0 (sign-off)
     - -163
     - -1.8 (sign-off)
     - -
     - -
     - 25,264
     - ``release_1_1.rst``
   * - slice-t3
     - 0c76bb5 (working tree)
     - slice
     - sign-off (slack): ``bc_in`` minimum 10 ps
     - +4.8 (sign-off)
     - -
     - -2.8 (sign-off)
     - -
     - -
     - 25,253
     - ``release_1_1.rst``
   * - slice-t4
     - 0c76bb5
     - slice
     - sign-off (slack): every branch minimum
     - +9.6 (sign-off)
     - 0
     - +3.6 (sign-off)
     - -
     - -
     - 25,253
     - ``release_1_1.rst``
   * - top-t1
     - 0c76bb5 (working tree)
     - top
     - flat timing: launch cells sized, candidate padding 25 ps
     - +18.6 (flat)
     - -
     - -3.7 (flat)
     - -
     - -
     - 18,015
     - ``release_1_1.rst``
   * - top-t2
     - 0c76bb5
     - top
     - sign-off (slack) and flat timing: candidate padding 40 ps
     - +43.0 (sign-off)
     - 0
     - +6.3 (sign-off), +4.2 (flat)
     - -
     - -
     - 18,015
     - ``release_1_1.rst``
   * - top-t3
     - 88ee1f4
     - top
     - flat timing: launch cells placed, not sized
     - +21.2 (flat)
     - 0
     - +4.2 (flat)
     - -
     - -
     - 18,015
     - ``release_1_1.rst``
   * - slice-g1
     - 88ee1f4
     - slice
     - sign-off (full): FAIL on faults and record, since fixed
     - +9.6 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_1.rst``
   * - top-g1
     - 88ee1f4
     - top
     - sign-off without drc: FAIL on levels, faults and record, since fixed
     - +40.5 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - -
     - 18,015
     - ``release_1_1.rst``
   * - flat-g1
     - 88ee1f4
     - both
     - flat timing and bus report
     - +21.2 (flat)
     - 0
     - +4.2 (flat)
     - -
     - -
     - -
     - ``doc/generated``
   * - slice-x3
     - 1598fd0
     - slice
     - sign-off (mutants) with both extra benches: 27 of 30, 18 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - ``doc/verification.rst``
   * - top-x3
     - 1598fd0
     - top
     - sign-off (mutants, coverage) with both extra benches: 27 of 30, 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - ``doc/verification.rst``
   * - slice-pw2-in, slice-pw2-out
     - db097f2 (layouts of 88ee1f4)
     - slice
     - power of the in-window and out-of-window slots: 42.51 and 29.55 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_recovery.rst``
   * - top-pw2-in, top-pw2-out
     - db097f2 (layouts of 88ee1f4)
     - top
     - power of the same slots, slices at their windows: 342.59 and 238.92 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_recovery.rst``
   * - handoff-r4
     - b2dda9a
     - both
     - hand-off views of release 1.1 read back, with the crossing bounds
     - +8.6 slice, +34.6 top
     - -
     - +4.2 slice, +6.5 top
     - -
     - -
     - -
     - ``handoff_readback.rst``
   * - rebuild-10
     - 6efaae6 (clean checkout)
     - both
     - ``make top-final``: both final DEFs equal release 1.0's bit for bit
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - slice-c2
     - db097f2 (clean checkout, make signoff)
     - slice
     - sign-off (full): SIGNOFF PASS
     - +9.6 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_1.rst``
   * - top-c2
     - db097f2 (clean checkout, make signoff)
     - top
     - sign-off (full): SIGNOFF FAIL on faults (power fault), since fixed
     - +40.5 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 18,015
     - ``release_1_1.rst``
   * - slice-c3
     - b2dda9a (clean checkout, make signoff)
     - slice
     - sign-off (full): SIGNOFF PASS
     - +9.6 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_1.rst``
   * - top-c3
     - b2dda9a (clean checkout, make signoff)
     - top
     - sign-off (full): SIGNOFF PASS
     - +40.5 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 18,015
     - ``release_1_1.rst``
   * - slice-rel11
     - b2dda9a
     - slice
     - sign-off --release: SIGNOFF PASS
     - +9.6 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_1.rst``
   * - top-rel11
     - b2dda9a
     - top
     - sign-off --release: SIGNOFF PASS
     - +40.5 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 18,015
     - ``release_1_1.rst``
   * - slice-sp1
     - f7a0d49
     - slice
     - sign-off --only slack, electrical, clocks: spares in, before the tree fix
     - +9.2 (sign-off)
     - 0
     - +1.9 (sign-off)
     - -
     - -
     - 25,253
     - ``release_1_2.rst``
   * - top-sp1
     - f7a0d49
     - top
     - sign-off --only slack, electrical, clocks: spares in, before the tree fix
     - +68.1 (sign-off)
     - 0
     - +3.9 (sign-off)
     - -
     - -
     - -
     - ``release_1_2.rst``
   * - slice-s12a
     - 2765ad2
     - slice
     - sign-off (full): FAIL on record and on one fault (scan inputs swapped), since fixed
     - +8.3 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_2.rst``
   * - top-s12a
     - 2765ad2
     - top
     - sign-off (full), stopped after its mutants once the SRAM clock aim changed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_2.rst``
   * - slice-lead50
     - 704790c (working tree before it)
     - slice
     - sign-off --only slack, clocks, electrical: SRAM clock aim 50 ps
     - +13.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - -
     - -
     - 25,253
     - ``release_1_2.rst``
   * - top-pad25
     - 704790c, candidate padding 25 ps in the working tree
     - top
     - sign-off --only slack: trial padding, not kept
     - +40.5 (sign-off)
     - 0
     - +3.2 (sign-off)
     - -
     - -
     - -
     - ``release_1_2.rst``
   * - slice-s12b
     - 704790c
     - slice
     - sign-off (full) --record: SIGNOFF PASS
     - +13.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_2.rst``
   * - top-s12b
     - 704790c
     - top
     - sign-off (full) --record, cut off with the machine after its mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_2.rst``
   * - slice-s12c
     - c5d7c53 (layouts of 704790c, bit for bit)
     - slice
     - sign-off (full) --record: SIGNOFF PASS
     - +13.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_2.rst``
   * - top-s12c
     - c5d7c53 (layouts of 704790c, bit for bit)
     - top
     - sign-off (full) --record: FAIL on levels, since it ran beside the slice's run
     - +95.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 18,018
     - ``release_1_2.rst``
   * - top-s12d
     - ae1a8cd (same layouts)
     - top
     - sign-off --only power, levels --record: 307.80 mW
     - -
     - -
     - -
     - -
     - -
     - 18,018
     - ``release_1_2.rst``
   * - flat-b2
     - 45fb14b (same layouts)
     - both
     - bus report, and a scratch flat hold of ``cand_*`` at FF (+28.8)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``doc/generated``
   * - signoff-c12: slice-c12
     - 8f0479c (clean checkout, make signoff)
     - slice
     - sign-off (full): SIGNOFF PASS, 30 checks
     - +13.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_2.rst``
   * - signoff-c12: top-c12
     - 8f0479c (clean checkout, make signoff)
     - top
     - sign-off (full): SIGNOFF PASS, 31 checks; every project check passed; make exit status 0 in 3,578 s
     - +95.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 18,018
     - ``release_1_2.rst``
   * - slice-rel12
     - 8f0479c
     - slice
     - sign-off --release: SIGNOFF PASS (2,080 s)
     - +13.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_2.rst``
   * - top-rel12
     - 8f0479c
     - top
     - sign-off --release: SIGNOFF PASS (2,865 s)
     - +95.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 18,018
     - ``release_1_2.rst``
   * - rebuild-11
     - b2dda9a (clean checkout)
     - both
     - ``make top-final``: cell area and wire length of both levels equal release 1.1's record
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - rebuild-10b
     - 6efaae6 (clean checkout)
     - both
     - ``make top-final``: cell area and wire length of both levels equal release 1.0's record
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - handoff-r6
     - 8f0479c (clean checkout)
     - both
     - hand-off views of release 1.2 read back, with the crossing bounds
     - +12.6 slice, +89.1 top
     - -
     - +7.0 slice, +5.9 top
     - -
     - -
     - -
     - ``handoff_readback.rst``
   * - eco-q1
     - 3fcac64, a first splice
     - top (ECO)
     - sign-off --only frozen, goals, placement, routing: frozen passed; routing FAIL on 3 V1 and 2 V2 cut shorts and 4 M2 end-of-line markers where branches met their pins
     - -
     - -
     - -
     - -
     - 9
     - 23,980
     - ``release_1_3.rst``
   * - eco-q2
     - 3fcac64
     - top (ECO)
     - sign-off --only frozen, routing, antenna: both passed, 22 nets rerouted
     - -
     - -
     - -
     - -
     - 0
     - 23,980
     - ``release_1_3.rst``
   * - eco-t1
     - 3fcac64
     - top (ECO)
     - sign-off --only slack, electrical, parasitics: passed
     - +95.2 (sign-off)
     - 0
     - +6.9 (sign-off)
     - -
     - -
     - 23,980
     - ``release_1_3.rst``
   * - eco-d1
     - 3fcac64
     - top (ECO)
     - sign-off --only drc, lvs, grid, macros, placement: passed (drc 3,075 s)
     - -
     - -
     - -
     - -
     - 0
     - 23,980
     - ``release_1_3.rst``
   * - eco-f1
     - the patches of 227e64a, before its bench faults (layout of 3fcac64)
     - top (ECO)
     - sign-off (full): 31 checks passed, FAIL on record (no row yet)
     - +95.2 (sign-off)
     - 0
     - +6.9 (sign-off)
     - -
     - 0
     - 23,980
     - ``release_1_3.rst``
   * - eco-fa1
     - 64ccbc9
     - top (ECO)
     - sign-off --only faults: 13 of 14; the period cut rebuilt the base in the copy
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - eco-fa2
     - 19e76af
     - top (ECO)
     - sign-off --only faults: 14 of 14
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - eco-r1
     - 6458562
     - top (ECO)
     - sign-off --only bench, placement, sdc, exceptions, constrained, slack, power, size, routing --record: 19 figures written
     - +95.2 (sign-off)
     - 0
     - +6.9 (sign-off)
     - -
     - 0
     - 23,980
     - ``release_1_3.rst``
   * - rebuild-12
     - 8f0479c (clean checkout)
     - both
     - ``make slice-final top-final``: both final DEFs equal release 1.2's bit for bit (314 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - signoff-c13: slice-c13
     - 50d892a (clean checkout, make signoff)
     - slice
     - sign-off (full): SIGNOFF PASS, 30 checks
     - +13.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_3.rst``
   * - signoff-c13: top-c13
     - 50d892a (clean checkout, make signoff)
     - top
     - sign-off (full): SIGNOFF PASS, 31 checks; the base's project checks passed
     - +95.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 18,018
     - ``release_1_3.rst``
   * - signoff-c13: eco-c13
     - 50d892a (clean checkout, make signoff)
     - top (ECO)
     - sign-off (full): FAIL, no patched sources yet; make exit status 2 in 5,492 s
     - -
     - -
     - -
     - -
     - -
     - 23,980
     - ``release_1_3.rst``
   * - signoff-c14
     - 24a052b (clean checkout, make signoff)
     - all
     - stopped after 327 s on the prerequisite /synth.done, once the layouts were rebuilt
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_3.rst``
   * - ci16
     - 50d892a (clean clone, empty HOME)
     - CI
     - ``.ci/run``: 13 passed, 0 failed, 1,086 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - ci17
     - 24a052b (clean clone, empty HOME)
     - CI
     - ``.ci/run``: 13 passed, 0 failed, 1,031 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - signoff-c15: slice-c15
     - c27fd64 (clean checkout, make signoff)
     - slice
     - sign-off (full): SIGNOFF PASS, 30 checks
     - +13.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 25,253
     - ``release_1_3.rst``
   * - signoff-c15: top-c15
     - c27fd64 (clean checkout, make signoff)
     - top
     - sign-off (full): SIGNOFF PASS, 31 checks
     - +95.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 18,018
     - ``release_1_3.rst``
   * - signoff-c15: eco-c15
     - c27fd64 (clean checkout, make signoff)
     - top (ECO)
     - sign-off (full): SIGNOFF PASS, 32 checks; every project check passed on both tops; make exit status 0 in 8,208 s
     - +95.2 (sign-off)
     - 0
     - +6.9 (sign-off)
     - -
     - 0
     - 23,980
     - ``release_1_3.rst``
   * - eco-rel13
     - c27fd64 (the checkout of signoff-c13, updated)
     - top (ECO)
     - sign-off --release: SIGNOFF PASS, 32 checks (5,764 s)
     - +95.2 (sign-off)
     - 0
     - +6.9 (sign-off)
     - -
     - 0
     - 23,980
     - ``release_1_3.rst``
   * - flat-13, budgets-13
     - c27fd64 (tag v1.3, checkout of its build)
     - both
     - flat timing of release 1.3's layout at 813.8 ps, and the slice alone with the 2.0 shares
     - +19.3 (flat, 904 ps)
     - 0
     - +5.9 (flat)
     - -
     - -
     - -
     - ``budgets_1229.rst``
   * - p1: slice
     - f9b8c5e
     - slice
     - sign-off (full): 28 passed, record failed (no rows of the new level)
     - +14.1 (sign-off)
     - 0
     - +4.6 (sign-off)
     - -
     - 0
     - 25,191 synthesized
     - ``release_2_0.rst``
   * - p1: top
     - f9b8c5e
     - top
     - sign-off started and stopped: its rtl check compared the netlist with later RTL
     - +36.1 (flow)
     - 0
     - +5.2 (flat)
     - -
     - -
     - -
     - ``release_2_0.rst``
   * - receivers-1
     - 9d9e129 and the receivers' hook
     - top
     - layout (trial, not committed as built)
     - +31.2 (flow)
     - 0
     - +6.9 (flat)
     - -
     - -
     - -
     - ``budgets_1229.rst``
   * - p2: slice
     - d2cdd33
     - slice
     - sign-off (full): slack failed (one feedthrough at -4.6 ps), faults could not copy the project (disk full), record
     - -4.6 (sign-off)
     - -4.6
     - +3.0 (sign-off)
     - -
     - 0
     - 25,375 synthesized
     - ``release_2_0.rst``
   * - hold-after
     - d2cdd33 with HOLD_SLACK_MARGIN -0.1
     - top
     - layout and sign-off's timing group: 8 of 8 passed
     - +22.1 (sign-off)
     - 0
     - +3.0 (sign-off)
     - -
     - -
     - -
     - ``budgets_1229.rst``
   * - p2: top
     - ad065d4
     - top
     - sign-off stopped after 25 checks had passed (drc not reached)
     - +22.0 (flow)
     - 0
     - +3.9 (flat)
     - -
     - -
     - -
     - ``release_2_0.rst``
   * - feed-1
     - d2cdd33 with the lanes' sites
     - slice
     - layout and sign-off's slack group: passed
     - +7.3 (sign-off)
     - 0
     - +9.5 (sign-off, branch)
     - -
     - -
     - -
     - ``budgets_1229.rst``
   * - p3: slice
     - 6715077 (layout), 02912cd (bench)
     - slice
     - sign-off (full): SIGNOFF PASS, 29 checks
     - +7.3 (sign-off)
     - 0
     - +7.7 (sign-off)
     - -
     - 0
     - 25,375 synthesized
     - ``release_2_0.rst``
   * - p3: top
     - 6715077 (layout), cc5cf86 (configuration)
     - top
     - sign-off (full): SIGNOFF PASS, 31 checks (the first run failed faults alone, on three stale paths)
     - +25.3 (sign-off)
     - 0
     - +2.4 (sign-off)
     - -
     - 0
     - 18,755 synthesized
     - ``release_2_0.rst``
   * - p4: slice
     - d23d50e (the layout of p3)
     - slice
     - sign-off (full): SIGNOFF PASS, 29 checks
     - +7.3 (sign-off)
     - 0
     - +7.7 (sign-off)
     - -
     - 0
     - 25,375 synthesized
     - ``checks_2_0.rst``
   * - p4a
     - d23d50e (the layout of p3)
     - top
     - final, flat timing and the widened checks: bus nets failed (1.341)
     - +13.3 (flat)
     - -
     - +2.5 (flat)
     - -
     - -
     - -
     - ``checks_2_0.rst``
   * - p4-h400
     - d23d50e with a hold uncertainty of 400 ps
     - top
     - final, rebuilt by accident while a fault was tried; bus nets failed (1.476)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``checks_2_0.rst``
   * - p4b
     - 9467060 without the trunk guides
     - top
     - final: bus nets failed (1.430)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``checks_2_0.rst``
   * - p4c
     - 9467060
     - top
     - sign-off's slack: hold missed by 1.0 ps at FF (run stopped)
     - +15.0 (flat)
     - -
     - -1.0 (sign-off)
     - -
     - -
     - -
     - ``checks_2_0.rst``
   * - p4: top
     - 7e94136
     - top
     - sign-off (full): SIGNOFF PASS, 31 checks
     - +20.9 (sign-off)
     - 0
     - +4.1 (sign-off)
     - -
     - 0
     - 18,755 synthesized
     - ``checks_2_0.rst``
   * - p5: slice
     - 812a727 (the layout of p4)
     - slice
     - sign-off (full, ``make signoff`` in a clean clone): SIGNOFF PASS, 29 checks
     - +7.3 (sign-off)
     - 0
     - +7.7 (sign-off)
     - -
     - 0
     - 25,375 synthesized
     - ``readout_reset.rst``
   * - p5b: top
     - f8f3108 (the layout of p4)
     - top
     - sign-off (full): SIGNOFF PASS, 31 checks, faults 24 of 24; p5 at 812a727 had failed faults alone
     - +20.9 (sign-off)
     - 0
     - +4.1 (sign-off)
     - -
     - 0
     - 18,755 synthesized
     - ``readout_reset.rst``

(1) All of it on the feedthrough outputs, from the layout tool's reading of output-delay reference pins;
every feedthrough is within its 110 ps budget pin to pin (87.9 ps at most).
(2) At global routing, over the adjusted capacity only; every such edge still had free tracks.

(3) Fill, tap and row-end cells aside. (5) Sign-off markers of the deck's rule M4.W.3, all inside the SRAMs
in the slices (see the record). (6) Placed cells as sign-off counts them. (4) Fill and row-end cells aside, the top's taps included.

Runs slice-r11 to slice-r13 were made from the working tree before commit c49ce9d, with the settings named
beside it (route margins setup / hold in ps); slice-r11 also ran before the route-stage buffer ECO and with
route margins 0 / 6. Slice-r13's files are those of c49ce9d. The TNS of slice-r12 is sign-off's total over its two missing endpoints.

Cells count what the layout holds at that stage: the slice's 25,068 are its synthesized cells; the top's
include its 14,500 tap cells.
