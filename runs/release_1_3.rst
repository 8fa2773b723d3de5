Release 1.3: LIST_TRUNCATED in metal only
=========================================

Release 1.3 adds the read-only status bit ``STATUS[14]`` ``LIST_TRUNCATED`` to the top, so that the DSP can
tell a full list of 16 from one that left positions above the coarse threshold out. It is the first change
of function made on the release 1.2 base without new masks for the standard-cell layers. The slice, its
views, the top's cells, places, fill, clock tree, pins and outline are those of release 1.2 (commit
8f0479c), and only M2 to M5 and the vias V1 to V4 of the top change. The bit's rule is in the interface note
(section "Registers"), the plan and its review in the specification and the review table (rows R1 to R4).

The change
----------

The patch in ``eco/`` adds one register to ``top_rank``, set by an offer (``in_valid`` and not ``in_end``)
while entry 15 is valid and cleared by an accepted start and by the main reset, with the clear first. It
wires the register to ``top_regs``, which reads it as bit 14 of ``STATUS``. ``make eco-source`` applies the
patch to a copy of ``rtl/``, ``tb/`` and ``tests/`` in ``build/srch_top_eco/src``, and the 12 changed
cases of ``eco/cases`` replace the copied ones. ``make eco-synth`` synthesizes the copy with the base's
synthesis script and settings (9 s), and that netlist is the ECO's ``files.synth``.

In gates the bit is one spare flop and seven spare gates. The flop holds the bit's complement, so that its
``QN`` is ``LIST_TRUNCATED``:

- next state: ``OAI22`` of the bit and the offer against the base's own clear term of ``u_regs``, the net
  that keeps the main reset low and no start (``net1255``), with its fourth input left on the tie net
- offer: ``NOR3`` of the inverted valid, the end word made true by an ``INVx2`` and the inverted valid of
  entry 15, driven across the band by a ``BUFx4`` from the group beside ``u_rank``
- read selection: a ``NOR3`` and a ``NAND3`` decode address 0x002 from the address decode that the read
  selection already has, and a ``NAND2`` joins the result to the old read data bit 14 ahead of the held
  read data's enable multiplexer

The ECO
-------

``make eco-edit`` runs three steps on the base's final layout:

1. ``flow/scripts/eco_status_bit.tcl`` reads the base's final database and finds every signal from the
   RTL's register names and the connections around them (``flow/scripts/eco_query.tcl``): the read data
   input of ``held_read_data[14]``'s multiplexer is the one whose cone holds ``u_regs.win_offset[14]``, the
   clear term is the shared root of the D cones of ``u_regs.saturated`` and ``completed_count``, and the
   address terms are the inverters and gates on ``held_address``. It takes each gate from the nearest group
   that still has the cells, joins the pins, picks the scan link by query and times both new links at FF
   in both modes before it writes the edited DEF and its record, ``edit.tsv``. The edit runs once a mode.
2. ``flow/scripts/eco_route.tcl`` routes the edited nets on M2 to M5 in a scratch copy read from the edited
   DEF, with every other net special and its shapes held as special wires (20,991 nets in the edit's
   window, 5,179 outside it without shapes). The route took 13 s.
3. ``flow/scripts/eco_splice.py`` splices the wiring of the edited nets into the edited DEF. A new net or
   one with a pin taken off takes the scratch route whole. A loaded net keeps its base statements and takes
   only the statements that add metal.

``make eco-final`` loads the spliced DEF as the filled database of a flow folder of its own
(``build/srch_top_eco/flow``) and runs the stock flow's final report (extraction, netlist, final DEF) and
stream, whose layer file finds its LEFs from the DEF's folder, with the release 1.2 slice GDS merged in.
Edit and final took 20 s and 32 s. The result is ``build/srch_top_eco/final/srch_top_eco.{def,gds,v,sdc,
spef,odb}``, and ``make eco-handoff`` writes its views (28 s).

Two tries came first (runs eco-q1 and eco-q2 were sign-off's frozen and routing checks alone):

- The loaded nets' base shapes were held as special wires of their own nets, and the router stopped with
  DRT-0073, no access point on one of the nets' own pins. The nets were then routed from their nearest
  bare pin to the new load, and sign-off's routing check read 3 ``Cut_Short`` markers on V1, 2 on V2 and 4
  end-of-line markers on M2, each where the branch put a second via on a pin that already had one (run
  eco-q1). ``[frozen]`` passed.
- A loaded net now stays an ordinary routed net in the scratch copy, so that the router adds the branch to
  its base wiring. It reworked two M2 patches of ``net1255`` on the way, which ``make eco-compare`` caught
  as lost base wiring, and the splice now keeps the base's statements. Run eco-q2 passed routing and
  ``[frozen]``.

The edit
--------

.. include:: ../doc/generated/srch_top_eco_edit.rst

Sign-off of the ECO (eco-f1, eco-r1)
------------------------------------

Run eco-f1 was ``signoff run signoff/srch_top_eco.toml -j 6`` on the layout of commit 227e64a, the first
with the patched sources (the layout itself is that of 3fcac64 and every later commit). Its verdict was
SIGNOFF FAIL, on the record check alone: ``runs/signoff.csv has no row for srch_top_eco: run once with
--record``. Every other check passed (31). Run eco-r1, ``--only bench, placement, sdc, exceptions,
constrained, slack, power, size, routing --record``, wrote the ECO's 19 figures into ``runs/signoff.csv``
(commit 50d892a). From eco-f1:

- frozen: ``ports``, ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and every layer
  from M6 up with 0 changes; goals: no cell added, removed, moved or resized, 22 nets rerouted (at most 44)
- equiv and rtl: 6,452 of 6,452 registers, 98 outputs and 2,200 macro inputs proved equal to the patched
  synthesis and to the patched RTL (6,451 registers in 1.2, and the spare flop is the new one)
- setup +95.2 ps at SS and hold +6.9 ps at FF (both modes), IR drop 0.789% VDD and 0.752% VSS, power
  307.80 mW over the hierarchy
- bench 16 of 16 runs, gatesim 24 of 24, coverage 100% of 900 lines and 371 branches, mutants 27 of 30 and
  19 of 20 (2 more proved equivalent)
- routing with no marker, open or short; drc with no marker outside the 17 rules that stock blocks break,
  on 526 of the die's 2,627 windows; lvs traced every pin
- faults 12 of 12 (the two bench faults and the no-rebuild fix came after it; run eco-fa2, ``--only
  faults``, passed all 14)

The deck's windows are drawn by the sign-off command. ``make eco-drc-cover`` finds 31 of eco-f1's windows
over edited wiring, and 2,121 of 2,159 points taken every 0.5 um along the edited wires and at their vias
inside a window. The other 38 points were checked by the routing check's LEF rules alone.

The project's checks on the same layout (``make eco-checks``) all passed:

====================================  =================================================================
Check                                 Result
====================================  =================================================================
DEF comparison (``eco-compare``)      22 nets differ, all edited by the ECO script; layers changed M2 to
                                      M5 and V1 to V4; every loaded net keeps its base wiring
floorplan and chains                  10 checks; 8 of 852 spares used, as expected; chain 32 of 2,122
                                      flops, 33 and 34 of 2,121, 35 of 80
threshold share                       SLVT 14.0% of the top's 23,980 final cells, 9.3% over the
                                      hierarchy
equivalence (``eco-equivalence``)     the final netlist equals the patched RTL, from reset (32 s)
flat timing                           functional +19.3 ps (SS) and +5.9 ps (FF); shift +207.2 ps and +5.9
                                      ps
scan shift                            36 of 36 chains, chain 32 one flop longer and no longer inverting
reset from unknown, broadcast         both pass; 3 cycles at all eight slices
bus nets                              pass; the check covered only the broadcast and result nets, none
                                      over 100 um (runs/checks_2_0.rst)
IR sum                                0.934% VDD and 0.993% VSS
new paths (``eco-paths``)             every path timed, none negative (table above)
====================================  =================================================================

Sign-off
--------

Run signoff-c13 was one ``make signoff SIGNOFF_JOBS=12`` from a clean clone of commit 50d892a with an empty
build folder:

- It rebuilt both levels, and the final DEFs equal those of release 1.2 bit for bit (``25dcfe61...`` and
  ``a7a00e86...``). The ECO's final DEF equals that of eco-f1 (``c42aa98c...``).
- srch_slice: SIGNOFF PASS, 30 checks (slice-c13). srch_top: SIGNOFF PASS, 31 checks (top-c13), and every
  project check of the base passed, the new ``top-equivalence`` among them (37 s).
- srch_top_eco: SIGNOFF FAIL (eco-c13). ``make signoff`` had laid out the ECO but not the patched sources
  and their synthesis, which only ``make eco-checks`` asked for, after the sign-off runs. The run found
  ``no file build/srch_top_eco/src/rtl/clock_gate.sv`` and failed design, bench and every check that reads
  them. The ECO's project checks then passed, but for the IR sum and the new paths, which read that run's
  report and parasitics.
- ``make signoff`` ended with exit status 2 after 5,492 s.

Commit 24a052b made ``make signoff`` synthesize the patched sources first, but named the key file of a
folder that the Makefile defines further down, so the prerequisite read ``/synth.done`` and run
signoff-c14 stopped after 327 s, once the layouts were rebuilt. Commit c27fd64 names the target instead.

Run signoff-c15 is ``make signoff SIGNOFF_JOBS=10`` from a clean clone of commit c27fd64 with an empty build
folder. It rebuilt the slice and the base top bit for bit as recorded for release 1.2, and the ECO's top
with the same final DEF as eco-f1. srch_slice gave SIGNOFF PASS with 30 checks (slice-c15), and srch_top
SIGNOFF PASS with 31 (top-c15). srch_top_eco gave SIGNOFF PASS with 32 checks (eco-c15). Every project check passed on both tops, ``make eco-checks`` among
them, and ``make signoff`` ended with exit status 0 after 8,208 s. The final DEFs are ``25dcfe61...``
(slice), ``a7a00e86...`` (base top) and ``c42aa98c...`` (ECO). ``make eco-handoff`` then wrote the ECO's
views in the same checkout (22 s), and the LEF check passed on them. From the log::

    SIGNOFF PASS srch_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS srch_top_eco: 32 passed; not applicable: antenna, rebuilt
    PASS eco_compare
    PASS equivalence srch_top_eco: build/srch_top_eco/final/srch_top_eco.v equals the RTL of build/srch_top_eco/src/top.f (37 s)
    make signoff exit status 0, 8208 s

Run eco-rel13 was ``signoff run signoff/srch_top_eco.toml --release -j 5`` in the checkout of signoff-c13,
updated to c27fd64 and given the patched sources by ``make eco-synth``. Its levels check read that
checkout's slice report (slice-c13), of the same slice layout. It gave SIGNOFF PASS with 32 checks in
5,764 s, among them drc in 5,540 s on the same 526 windows as eco-f1, faults 14 of 14 and record 21 of 21.
From its log::

    PASS  drc          3 of 3 items passed, 5540 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       14 of 14 items passed, 214 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srch_top_eco: 32 passed; not applicable: antenna, rebuilt

The commit is tagged ``v1.3``.

1.2 beside 1.3
--------------

The base's figures are those of release 1.2 (top-c12). The ECO's are eco-f1's, on the same layout as the
release runs below.

=========================================  ===================  ===================
Figure                                     1.2 (``srch_top``)   1.3 (``srch_top_eco``)
=========================================  ===================  ===================
setup at SS, hold at FF (sign-off)         +95.3 ps, +6.9 ps    +95.2 ps, +6.9 ps
flat timing, functional (SS / FF)          +19.3 / +5.9 ps      +19.3 / +5.9 ps
flat timing, shift (SS / FF)               +211.8 / +5.9 ps     +207.2 / +5.9 ps
IR drop, top (VDD / VSS)                   0.789% / 0.752%      0.789% / 0.752%
IR drop, summed (VDD / VSS)                0.934% / 0.993%      0.934% / 0.993%
power over the hierarchy                   307.80 mW            307.80 mW
registers proved by the rtl check          6,451                6,452
synthesized cells                          18,018               17,999
placed cells, cell area                    23,980, 4,360.6 um2  23,980, 4,360.6 um2
wire length                                236,907 um           237,183 um
vias                                       263,466              263,691
spares used                                0 of 852             8 of 852
chain 32                                   2,121 flops          2,122 flops
coverage (lines, branches)                 895, 368 (100%)      900, 371 (100%)
mutants (all, control)                     27 of 30, 19 of 20   27 of 30, 19 of 20
=========================================  ===================  ===================

Flat timing's worst shift slack at SS fell from +211.8 to +207.2 ps, and the path behind it was not traced.
The synthesis of the patched RTL has 19 cells fewer than the base's, and none of that netlist enters the
layout.

Not checked
-----------

- The proof of ``make eco-equivalence`` starts from reset. Without a reset it ended with no answer after
  about six minutes, since the spare flop has no name in the RTL. Sign-off's ``equiv`` and ``rtl`` checks
  prove all 6,452 registers unaided.
- The bench confirms the read rule of ``LIST_TRUNCATED`` (0 cycles) only in part. Its requests come on the
  falling edge of ``ctl_clk``, and the closest reads it made were 2 cycles before and 15 cycles after an
  offer.
- The mutant that puts an offer ahead of the clear in ``top_rank`` cannot be caught, since the two never
  meet. The patched bench asserts that they never meet instead.
- 38 of the 2,159 points sampled along the edited wiring lie outside the deck's windows of eco-f1, and
  were checked by the routing check's LEF rules alone.
- The hold of the new scan links before the edit was timed on the base's own extraction with the new nets'
  wires left out, which reads it low. After the edit it was timed by ``make eco-paths`` on sign-off's
  parasitics, with the constraints' derates and without sign-off's own reconvergence credit.
- The hand-off views of release 1.3 were written (``make eco-handoff``) and checked by the LEF check, but
  not read back as those of release 1.2 were (``make handoff-readback``).
- The search power was not measured again.
