Slice sign-off, second full run
===============================

Run slice-s2: ``signoff run signoff/srch_slice.toml`` on the slice rebuilt with the fixes below (flow of
commit 5abee73), all modes and corners. The first run is recorded in ``slice_signoff_1.rst``.

Two layout faults of slice-s1 were mended:

- Setup at the register branch, -1.7 ps at three endpoints. The route stage's SLVT swap on the register
  branches had stopped at +0.3 ps on the layout tool's extraction, which reads these paths about 2 ps
  faster than the sign-off command's. The swap now goes on to a 4 ps setup margin and still takes back any
  swap that breaks hold.
- IR drop, 0.44% (VDD) and 0.59% (VSS). Three SRAM clock buffers had chosen the same tap of the tree and
  sat side by side with the leaf buffer on one pair of rails; each further buffer within 2 um of another now
  moves up four rows to rails of its own. The SRAM current also reached the M6 pins through M5-to-M6 vias of
  two cuts, so the SRAM VSS pins alone read 2.82 mV. The M5 straps went from 0.12 to 0.216 um, the next
  width the layer allows, which gives four cuts. The grid change reran the flow from the floorplan.

25 checks pass, among them slack, ir, drc, lvs, routing, equivalence and the RTL proof. Four fail::

  FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
  FAIL  gatesim      0 of 20 items passed: ctl_ack without an outstanding request (cycle 1)
  ERROR faults       netlist_unlike_rtl: the command fails without the fault
  ERROR record       runs/signoff.csv has no row for srch_slice

None of them comes from the layout. This run used the bench of before commit d75a39a (the gatesim cause
of slice-s1) and before the ``long_window`` run (which brings the mutants to 26 of 30, commit b680666), and
a build made before synthesis kept its stages, which the equivalence fault needs.

==========================  ====================  ====================
Figure                      slice-s1              slice-s2
==========================  ====================  ====================
setup slack func SS/TT/FF   -1.7 / +30.3 / +38.2  +6.3 / +27.8 / +36.1 ps
hold slack func SS/TT/FF    +20.1 / +11.5 / +6.4  +13.7 / +5.4 / +1.4 ps
setup slack shift SS        +2,878.6 ps           +2,874 ps
clock latency, skew (SS)    180.6, 19.3 ps        174.7, 23.5 ps
IR drop VDD / VSS           0.44% / 0.59%         0.32% / 0.32%
power                       67.4 mW               67.6 mW (SRAMs 59.3)
cell area, utilization      4,659 um2, 57.6%      4,728 um2, 57.9%
wire length                 313 mm                317 mm
DRC, LVS                    0, pass               0, pass
==========================  ====================  ====================

The IR sources model ``u_slice_0``'s place in the top. A separate run with the strap offsets of the right
column (``u_slice_4`` to ``u_slice_7``) read 0.33% and 0.31%. The hold side of the register branch, +1.4 ps
at FF, is thinner than before; flat timing with the top has not been run on these views. SRAM-bound
figures rest on the macros' typical-only views and are estimates.

A third full run (slice-s3, commit 64c3f39 with the bench of b680666 and the fixed bench check of d75a39a)
passed every check but two: ``faults``, whose planted faults ``routing_above_m6`` and
``feedthrough_pin_off_its_input`` were not reported by the damaged copies' checks (the same eleven faults
were all caught in a faults-only run shortly before), and ``record``, which is open until a recording run.
Gate simulation passed 22 of 22 items and mutants passed at both draws. The cause of the two fault misses is
not found yet; both stand in ``signoff/pending``.
