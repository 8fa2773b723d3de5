Closure of both levels
======================

After the first full pass the slice signed off (run slice-s9) and the top was open on one rule of the deck,
M4.W.3, with 13,853 markers inside the SRAMs of the slices (run top-s5). The top's RTL check also left 24
compare points to random simulation, and the slice's register branch passed by 2.3 ps of setup and 1.9 ps
of hold. These runs closed the three and then rebuilt and signed off both levels from a clean checkout.

SRAM supply landings (runs slice-l1, top-l1)
--------------------------------------------

Each supply via from a slice M5 strap onto an SRAM's M4 supply pin had an M4 landing of the via's width by
the pin's height. The grid generator fills the whole crossing, so the landing was 216 x 96 nm. The deck
forbids an M4 shape whose vertical width is an even multiple of 24 nm::

    M4.W.3 203.736 36.744 203.736 36.84
    M4.W.3 203.52 36.744 203.52 36.84

In the slice's run the SRAMs are drawn as their LEF pins and the landing merges into the pin, so nothing is
flagged. The top reads the slice GDS, where the SRAMs are empty cells, and sees each landing alone. Neither
``-max_rows 1`` nor a fixed via helped: the first still fills the crossing, and the generator takes fixed
vias only from the technology, which the GDS merge does not read.

A hook after the power grid (``flow/scripts/slice_sram_landings.tcl``) now finds every via whose M4 landing
lies on an SRAM supply pin and replaces it by a block via with a landing 72 nm tall (an odd multiple of
24 nm), centred on the pin, and one row of cuts, since two rows need 82 nm. It replaced 5,202 vias on 1,246
pin shapes.

=========================  ===============  ===============
Figure                     Before (top-s5,  After (slice-l1,
                           slice-s9)        top-l1)
=========================  ===============  ===============
top drc, M4.W.3 markers    13,853           0
slice IR drop, VDD         0.214%           0.22%
slice IR drop, VSS         0.247%           0.25%
slice drc and lvs          pass             pass
=========================  ===============  ===============

The top's drc in top-l1 ran on 526 of the die's 2,627 windows, as every top run does, and reported 626,453
markers in the 18 rules that stock blocks break too, which it does not judge. The 'tool:' row was removed
from ``signoff/pending``, and ``make signoff`` no longer runs the black-box stand-in. That check was first
tightened to count a marker as the SRAM's own only inside one of its LEF pin shapes on the rule's layer: all
13,853 markers of top-s5 met that rule, and a marker moved half a pin pitch off its pin fails it.

Register branch (runs slice-l1, slice-m1, slice-m2)
---------------------------------------------------

The rerouted slice of slice-l1 missed setup on the register branch::

    fail setup/func/SS: -0.003475 ns (at least 0), bc_in_valid to u_ctrl.word_valid$_SDFF_PP0_/D

The route stage had read the branch at +0.8 ps of setup and +5.0 ps of hold, above its margins of -1.5 and
5 ps, so it swapped nothing to SLVT. Sign-off read the branch 4.3 ps worse for setup and 4.3 ps better for
hold, where on slice-s9 it had read setup 3.7 ps better. The analysis of slice-s9's 20 worst paths at each
corner (``slice_margins.rst``) shows that every one is on the register branch and that its windows are
9.3 ps wide or more, so a setup margin can be raised without running out of hold. The setup margin
was raised and hold left at 5 ps.

=========  ===================  =====================  ===================  ==================
Run        Setup margin (ps)    Route stage setup /    Sign-off setup at    Sign-off hold at
                                hold (ps)              SS (ps)              FF (ps)
=========  ===================  =====================  ===================  ==================
slice-l1   -1.5                 +0.8 / +5.0            -3.5                 +9.3
slice-m1   6                    +6.2 / +5.0            +1.2                 +9.3
slice-m2   9                    +9.3 / +5.0            +4.3                 +9.3
=========  ===================  =====================  ===================  ==================

Hold at FF is now set by a scan path (``u_lanes.block_q[1]`` to ``u_replica.store_address[0]/SI``), not by
the branch. Slice-m1 and slice-m2 ran the timing checks alone on the rebuilt slice.

Normalizer lookup (run top-n1)
------------------------------

The 24 undecided points of top-s5's RTL check were all middle bits of ``u_norm.lookup_low`` and
``u_norm.lookup_high``, the two 21 x 5 partial products of the lookup stage. Synthesis builds them from
radix-4 digits::

    26 bits, sum of product 21 x 5 in digits of radix 4, a row, for speed

while the check's reference adds plain AND rows. The two share almost no internal signals, and the prover
stopped at its limit of 3,000 conflicts a point. Writing each product as a sum of AND rows left 25 points
undecided, because synthesis rebuilds any sum of many rows as its own adder tree.

The stage now reduces the 11 rows of power x (WIN_LEN_M1 + 1) to a sum word and a carry word with full
adders written as gates, and registers those two words. Step 0 of the divider adds them, as it added the
two products before. The form was compared with the plain product for every length and a spread of powers,
and all bench runs pass with the same cycle counts. On a trial layout of the top (top-n1) the RTL check
proved 6,451 of 6,451 registers in 40 s, against 6,418 of 6,442 in 492 s, and setup at SS rose from +35.1 to
+50.7 ps. The top gained 9 registers and 163 cells.

Scan input of the band (run top-s6a)
------------------------------------

The first recording run of the new top (top-s6a, stopped after its first checks) failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[35]

The band's chains 32 to 35 start on flops near the pins, and the port buffers that the repairs had left on
them before were gone on this layout. Flat timing showed the same path short by 0.4 ps of hold at FF.
``top_test_nets.tcl`` now puts a buffer at each of those four pins. The top then passed electrical and its
timing (setup +42.4 ps, hold +7.7 ps), and flat timing gave +15.0 and +6.3 ps in func and +116.4 and
+6.3 ps in shift.

Recording runs (slice-s10, top-s6, top-s6p)
-------------------------------------------

The full runs of commit b39f4b9 wrote the new figures to ``runs/signoff.csv``. The slice said SIGNOFF PASS.
The top passed 29 checks and failed only levels, because it ran beside the slice's run and found the slice's
report not yet written. For the same reason its power counted the top's own cells alone (2.574 mW). Run
top-s6p ran levels, power and ir again once the slice's report stood, and recorded 542.1 mW.

The run that decides (signoff-c1)
---------------------------------

One ``make signoff`` ran from a clean checkout of commit 6efaae6 with an empty build folder. It rebuilt
both levels to GDS in 4 minutes 52 seconds, and the layouts equal those of the recording runs. The whole
target took 87 minutes on 15 cores, beside the slice's release run. Every part printed PASS, and make
reported no error.

=====================================  ==================================================
Part                                   Result
=====================================  ==================================================
``srch_slice`` (slice-c1)              SIGNOFF PASS, 30 checks
``srch_top`` (top-c1)                  SIGNOFF PASS, 31 checks
floorplan and channels                 pass at both levels, channels 10.836 and 10.8 um
pin order                              273 pins at their x of the pin table
SLVT share                             slice 9.5%, top 6.8%, 9.3% over the hierarchy
flat timing, func                      +15.0 ps at SS, +6.3 ps at FF
flat timing, shift                     +116.4 ps at SS, +6.3 ps at FF
scan shift                             4 of 4 and 36 of 36 chains
reset from unknown                     pass at both levels
broadcast latency                      3 cycles at all eight slices
bus nets                               pass; only the broadcast and result nets judged
IR sum                                 1.615% VDD and 1.582% VSS, at most 2%
=====================================  ==================================================

The sign-off figures are those of the recording runs: slice setup +4.3 ps and hold +9.3 ps, IR drop
0.219% and 0.252%, 26 of 30 and 18 of 20 mutants, 100% of 481 lines and 196 branches; top setup +42.4 ps
and hold +7.7 ps, IR drop 1.396% and 1.330%, 542.1 mW, 27 of 30 and 19 of 20 mutants, 100% of 895 lines
and 368 branches. The top's RTL check proved every one of its 6,451 registers. Its drc reported no marker
outside the 18 rules that stock blocks break (626,961 markers there, on 526 of 2,627 windows).

Release 1.0 (slice-rel, top-rel)
--------------------------------

Commit 6efaae6 is release 1.0. In the same checkout, after signoff-c1, ``signoff run signoff/NAME.toml
--release`` ran at both levels with the release bars, under which an open item fails. Both passed with the
same figures as slice-c1 and top-c1. The end of the top's report::

    PASS  rtl          6 of 6 items passed, 165 s
    PASS  slack        42 of 42 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 652 s
    PASS  ir           2 of 2 items passed, 812 s
    PASS  mutants      2 of 2 items passed, 1798 s
    PASS  drc          3 of 3 items passed, 2999 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, antenna, rebuilt

and of the slice's::

    SIGNOFF PASS srch_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The hand-off views were then built from the same databases (``make handoff``), read back in run handoff-r2
(slice within 2.5 ps of sign-off, top within 6.7 ps, all of the top's difference in the SPEF), and the bus
report (run flat-c1) and the pin table were written again from them.

Not checked
-----------

- The top's drc ran the deck on the 526 windows that the sign-off command draws, not on all 2,627.
- The exit status of ``make signoff`` in signoff-c1 was not captured. Every part printed PASS, and make
  printed no error.
- The cause of the band's 337.8 ps launch segment (run flat-c1, against a share of 140 ps) was not traced.
