Release 1.1: SRAM clock gates and the timing they moved
=======================================================

Release 1.1 clocks each SRAM through a clock gate whose enable is the macro's registered chip enable
(commit 47e325b, reason in the specification's section "RTL freeze"). The power it recovers is recorded in
``power_recovery.rst``. This note records each timing move that the gates caused, its cause and its fix,
and the runs that signed the release off.

Slice runs slice-t1 to slice-t4 and top runs top-t1 to top-t3 were layouts of the working tree between
commits 2a96af9 and 88ee1f4, each judged by ``signoff run ... --only slack`` (and ``clocks``,
``electrical`` for slice-t2) and by ``make flat-timing``. Runs slice-g1 and top-g1 are recording runs on
the layouts of 88ee1f4, which the clean checkout rebuilt bit for bit in run signoff-c2.

SRAM clocks through their gates (slice-t1, slice-t2)
----------------------------------------------------

The clock tree hook set aside SRAM clock pins found on the clock port's net. Behind the gates it would
have found none and built the SRAMs no clock of their own aim. The hook now traces each SRAM's clock back
to its gate, sets the gate's clock pin aside, and stops the flow unless it finds 11 (``clock tree: 11 SRAM
clock gates set aside, of 11 SRAMs``).

In slice-t1 the placer had left each ``ICGx1`` beside its enable logic, up to 35 um from the SRAM, and the
gate took 127 to 169 ps to the SRAM's 25 fF clock pin. The SRAMs were clocked 52 to 112 ps after the
registers' mean, against an aim of 25 ps before it. In slice-t2 the hook swaps each SRAM gate to
``ICGx4_ASAP7_75t_SL`` and moves it to the SRAM's clock pin, and the buffer that feeds it is aimed with the
gate's delay counted::

    clock tree: u_accum.g_bank\[1\].u_sram.u_macro clocked at 155.2 ps, -30.9 ps from the registers, through u_accum.g_bank\[1\].u_sram.u_cg.u_icg (48.9 ps)
    clock tree: u_accum.g_bank\[7\].u_sram.u_macro clocked at 193.2 ps, +7.1 ps from the registers, through u_accum.g_bank\[7\].u_sram.u_cg.u_icg (55.9 ps)

======================================  ==================  ==================
Figure                                  1.0 (slice-c1)      1.1 (slice-g1)
======================================  ==================  ==================
SRAM clock from the registers' mean     -33.4 to +37.4 ps   -30.9 to +7.1 ps
delay through the SRAM's gate           none                48 to 56 ps
hold at the SRAM inputs, FF             +25.3 ps            +20.4 ps
SRAM input endpoints under 30 ps        39 of 2,049         236 of 2,008
setup at the SRAM inputs, SS            +348.6 ps           +332.9 ps
setup at the gates' enables, SS         none                +167.0 ps
hold at the gates' enables, FF          none                +135.6 ps
timing repair buffers                   3,229               2,101
clock tree buffers, levels              219, 5              256, 6
reference register's clock, SS / FF     165.2 / 107.2 ps    202.8 / 142.4 ps
======================================  ==================  ==================

Hold into the SRAMs kept its margin, and a third of the repair buffers went. The tree came out one level
deeper, and every register is clocked about 35 ps later at both corners. Why the builder
took the extra level was not traced.

Register branch (slice-t2 to slice-t4)
--------------------------------------

With the gated tree and the budgets of 1.0, sign-off read the register branch at -11.0 ps of setup
(``bc_in_data[55]`` to ``u_ctrl.word[55]``) and -1.8 ps of hold (``res_out_ready[0]`` to
``u_detect.ready``) in slice-t2. The branch's narrowest window, setup at SS plus hold at FF on one endpoint,
had fallen from +14.8 ps in 1.0 to -10.8 ps. The later, deeper tree costs some of that in OCV on the
longer clock paths, and the rest was not traced.

The cause of the narrow window is the minimum input delay of 0 on every register input, which asked up to
71 ps of hold buffers at SS on the branch. Flat timing showed the broadcast at row 0 at least 25 ps after
the reference's early clock, the link ready 28.6 ps and the reset 131.2 ps, and the top ties
``slice_id``. The minimums became 10 ps for ``bc_in`` and ``res_out_ready`` and 50 ps for ``rst_n`` and
``slice_id``, in both modes (budget table of the specification, section "Slice port budgets"):

=========  =====================================  ===========  ==========  ============
Run        Minimum input delays                   Setup, SS    Hold, FF    bc_in window
=========  =====================================  ===========  ==========  ============
slice-t2   0 everywhere                           -11.0 ps     -1.8 ps     -10.8 ps
slice-t3   10 ps on ``bc_in``                     +4.8 ps      -2.8 ps     +15.7 ps
slice-t4   10 / 50 ps on every branch             +9.6 ps      +3.6 ps     +15.9 ps
=========  =====================================  ===========  ==========  ============

Slice-t3 first failed hold in shift mode on ``bc_in_valid`` (-4.5 ps), since shift mode still had 0; the
same minimums now hold there. The route stage shares the window out to its margins (9 ps of setup and 5 ps
of hold), so the branch now ends at +9.6 ps of setup against +4.3 ps in 1.0. The worst hold of slice-t4 is
a scan path (``u_ctrl.word[33]`` to ``u_detect.link_data[33]/SI``, +3.6 ps).

Candidate outputs (top-t1, top-t2)
----------------------------------

The gated slices' registers are clocked later at FF, and the top's candidate outputs count their hold from
the mean of all registers, nearly all of them inside the slices. Flat timing read ``cand_data[23]`` at
-3.7 ps of hold at FF in top-t1 with the flow's padding of 25 ps. The padding is now 40 ps, and flat timing
reads +4.2 ps in every mode (top-t2 on).

Broadcast launch (top-t1 to top-t3)
-----------------------------------

The placement hook puts each broadcast launch register and its inverter below its row-0 pin. Top-t1 also
gave them SLVT ``SDFHx3`` and ``INVx3`` cells, but after the top's repairs they read as ``SDFHx1`` and
``SDFHx3`` RVT cells again. Holding them with ``setDoNotTouch`` stopped the flow where the scan chains and
the scan-enable tree are connected (``ODB-0369``, ``ODB-0370``), so top-t3 places them only. The segment
then takes 237.6 ps, within the corrected share of 240 ps, and the row-3 trunk has +283.0 ps (run
flat-g1, ``doc/generated/bus_plan_routed.rst``).

Own check on the scan enable (slice-g1)
---------------------------------------

The faults check of slice-g1 ran ``make check-slice-floorplan CHECKS=chains`` on its clean copy, and the
check failed: the 1.1 placement rebuffers ``scan_en`` with a ``CKINVDCx20``, which the check did not count
as a repeater. It now does, and the fault ``scan_chain_cut`` still fails it.

Recording runs (slice-g1, top-g1)
---------------------------------

================  =================================  =================================
Figure            slice-g1                           top-g1
================  =================================  =================================
setup, hold       +9.6 ps, +3.6 ps                   +40.5 ps, +6.7 ps
power             37.96 mW                           306.26 mW
IR drop           0.205%                             0.786%
mutants           26 of 30, 18 of 20                 not run here
verdict           FAIL: faults (the check above),    run without drc; FAIL: levels,
                  record (power and wire length)     faults, record
================  =================================  =================================

The top's power fault failed on its clean copy because the copy lacked the activity run's command line,
which the fault's ``needs`` now lists. Both levels' figures went into ``runs/signoff.csv``.

The runs that decide (signoff-c2, signoff-c3)
---------------------------------------------

Run signoff-c2 was one ``make signoff SIGNOFF_JOBS=12`` from a clean clone of db097f2 with an empty
build folder. It rebuilt both levels, whose final DEFs equal those of the recording runs bit for bit. The
slice signed off (slice-c2, SIGNOFF PASS, 30 checks), but the top's faults check failed on its clean copy
(top-c2)::

    error power_figure_missing: the command fails without the fault: make[1]: *** [Makefile:705: power-classes] Error 1

The sign-off command's copy of the project left out the slice's instance table and activity command,
though the fault listed them. The fault now runs ``make power-figures``, which reads the report alone, and
passed in ``signoff run signoff/srch_top.toml --only faults`` (11 of 11). Every project check of
signoff-c2 passed, and ``make signoff`` ended with exit status 2 after 3,874 s, since the top had failed.

Run signoff-c3 was the same command from a clean clone of b2dda9a:

- It rebuilt both levels in about five minutes. The final DEFs of both levels equal those of signoff-c2
  and of the recording runs bit for bit.
- srch_slice: SIGNOFF PASS, 30 checks (slice-c3). Setup +9.6 ps at SS, hold +3.6 ps at FF, IR drop 0.205%
  VDD and 0.191% VSS, power 37.96 mW, mutants 27 of 30 and 18 of 20 (26 of 30 by the design bench
  alone), coverage 100% of 481 lines and 196 branches.
- srch_top: SIGNOFF PASS, 31 checks (top-c3). Setup +40.5 ps, hold +6.7 ps, IR drop 0.786% VDD and 0.749%
  VSS, power 306.26 mW, mutants 27 of 30 and 19 of 20, coverage 100% of 895 lines and 368 branches, all
  6,451 registers proved by the rtl check, drc with no marker outside the 17 rules that stock blocks
  break (on 526 of the die's 2,627 windows).
- Every project check passed: floorplan and channels (10.836 and 10.8 um), pin order and pin file, SLVT
  10.3% (slice), 6.9% (top) and 10.0% overall, flat timing +21.2 / +4.2 ps (functional) and +166.2 /
  +4.2 ps (shift), the SRAM clock gate proof (11 of 11), scan shift through 4 of 4 and 36 of 36 chains,
  reset from unknown at both levels, broadcast latency 3 cycles at all eight slices, bus nets, and the IR
  sum 0.991% VDD and 0.940% VSS.
- ``make signoff`` ended with exit status 0 after 3,888 s.

From the log::

    SIGNOFF PASS srch_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, antenna, rebuilt
    make signoff exit status 0, 3888 s

Release 1.1 (slice-rel11, top-rel11)
------------------------------------

``signoff run signoff/srch_slice.toml --release`` on the same checkout gave SIGNOFF PASS in 1,734 s
(slice-rel11). It started once the slice's part of signoff-c3 had passed, while the top's part ran.
``signoff run signoff/srch_top.toml --release`` then gave SIGNOFF PASS in 2,683 s (top-rel11), after
signoff-c3 had ended::

    SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, antenna, rebuilt

Not checked
-----------

- Why the gated slice's clock tree came out one level deeper was not traced.
- The route margins of the register branch (9 ps of setup, 5 ps of hold) were kept from 1.0 and not fitted
  again to the 1.1 layout.
- The slice's rtl check leaves 993 of 18,201 compare points to random cycles, as in 1.0.
