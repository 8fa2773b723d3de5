Release 1.2: spare cells in the base
====================================

Release 1.2 adds spare gates and flops to the standard-cell layers of both levels, so that the next change
of function (release 1.3) can be made by metal and via edits alone. The RTL, the testbench, the outline,
the pins and the limits are those of release 1.1. The spare plan, its group contents and its grid are in
the specification (section "Spare cells"), and the integration notes list every spare with its place.
This note records the runs that built the base, the clock tree finding that the release fixed, and the
runs that signed it off.

Runs slice-sp1 and top-sp1 were the first layouts with spares, before the clock tree fix, judged by
``signoff run ... --only slack,electrical,clocks``. Runs slice-s12a and top-s12a were full sign-off runs on
the layouts of commit 2765ad2 (the top's was stopped after its mutants, once the SRAM clock aim was
changed). Runs slice-lead50 and top-pad25 tried one setting each. Run slice-s12b was the first recording run
on the layouts of commit 704790c (SIGNOFF PASS); its top run was cut off with the machine, after its
mutants. On a new machine both layouts were rebuilt from commit c5d7c53, and their final DEFs equal those
of slice-s12b bit for bit. Runs slice-s12c, top-s12c and top-s12d recorded them (section "Recording
runs").

Spares
------

A flow hook (``flow/scripts/spare_cells.tcl``) runs at the end of the scan stitcher, after global placement
and before detailed placement. It finds its points from the core, the regions and the macros, places each
group as a compact cluster, ties every input to the group's TIELO and puts the flops' clock pins on the
clock port's net. A second hook fixes the spares once the first detailed placement has made them legal.

===============================================  ========================  ========================
Figure                                           ``srch_slice``            ``srch_top`` (own cells)
===============================================  ========================  ========================
full groups, of them doubled                     54, 4                     30, 4
channel groups                                   none                      30
cells                                            1,044                     852
spare area                                       142.1 um2                 100.8 um2
TIELO, TIEHI                                     58, 58                    64, 64
INVx2, BUFx4                                     116, 116                  128, 128
NAND2x1, NOR2x1                                  116, 116                  98, 98
NAND3x1, NOR3x1, AOI22x1, OAI22x1                58 each                   34 each
XOR2x1, XNOR2x1                                  58 each                   34 each
SDFHx1                                           116                       68
farthest cell from a full group, placed / final  18.4 / 18.4 um            band 16.3 / 16.3 um
farthest channel cell from any group             none                      9.8 / 21.7 um
farthest margin cell (not judged), placed/final  none                      none / 105.2 um
largest tie fan-out                              72 (a doubled group)      72
spare gates within 20 um of config registers     140                       112
===============================================  ========================  ========================

The grid's reasoning is in the specification. A plain 20 um grid would have given about 40 groups in the
slice, but with the points over the SRAMs dropped the cells beside them were up to 52 um from a group.
The hook takes each square's free point nearest its centre instead, which gives 54 groups. At the top the
plan's twelve channel places left gaps of up to 103 um along the row channels, so fill groups keep
neighbours at most 68 um apart (30 channel groups, not about 10). The slice's six groups in the south port
band joined the region ``south_ports``, which holds 125.7 of its 1,200.3 um2 of room, 19.6 um2 of it
spares. No top group lies in a column-root strip.

Utilization
~~~~~~~~~~~

Sign-off's placement check gives the utilization of the final layout as the placed area, macros
included and fill left out, over the core. Without spares is that figure less the spares' area over the
core:

=======================  =================  =================  =================
Level                    1.1 (slice-c3)     1.2 with spares    1.2 without spares
                                            (s12c)             (s12c less spares)
=======================  =================  =================  =================
``srch_slice``           56.1%              56.6%              56.0%
``srch_top``             not recorded       88.9%              88.8%
=======================  =================  =================  =================

The top's figure counts the eight slices as macros (219,803 of its 252,771 um2 of core), so its spares
(100.8 um2) move it by 0.04 points. Release 1.1 recorded no top utilization. The slice's standard-cell
area rose from 4,661.7 to 4,796.5 um2 (spares 142.1 um2), and the top's own from 4,135.2 to 4,360.6 um2
(spares 100.8 um2), both from ``runs/signoff.csv``.

The start utilization of 54% is measured on the floorplan, before the spares, and is unchanged.

Routing under the groups
~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-report`` reads the global router's guides and counts each net once in every gcell (0.57 um)
that its guides cover on a layer, over the tracks of that gcell. A net with pins in a gcell counts there
too, so a gcell can read over 100%. The design's figure is the mean over the gcells that the layer's
guides touch.

=====  ======  ========  ============  ==========  =====================
Level  Layer   Design    Under groups  Over 80%    Worst gcell (group)
=====  ======  ========  ============  ==========  =====================
slice  M2      33.3%     23.2%         2.1%        101.5% (``x05y01``)
slice  M3      44.0%     39.8%         17.6%       145.3% (``x05y01``)
slice  M4      29.1%     22.2%         0.8%        92.6% (``x01y05``)
top    M2      36.4%     30.4%         7.8%        128.6% (``x10y01``)
top    M3      27.5%     28.8%         4.6%        120.0% (``x07y00``)
top    M4      36.9%     34.4%         6.2%        109.5% (``x04y01``)
top    M5      13.0%     8.3%          0.0%        67.4% (``x10y01``)
=====  ======  ========  ============  ==========  =====================

The groups stand in gcells no fuller than the design's average on every layer but the top's M3, where they
read 1.3 points above it, and the mean use under the groups on M4 and M5 (8 to 34%) leaves most tracks free
for an edit. The doubled group ``x05y01`` of the slice was spread by the legalizer over 7.1 x 6.8 um in a
crowded part of the lane array, and its gcells are the fullest on M2 and M3.

Power
~~~~~

The spare flops are clock-tree sinks and draw power on their clock pins in every cycle, and every other
spare input is tied. From the power check's instance table of the recording runs (``make
power-classes POWER_SLICE_WHOLE_RUN=slice-s12c`` for the slice, and the same script on top-s12d for the
top; whole workload at TT):

=====================================  ==============  ===============================================
Figure                                 ``srch_slice``  ``srch_top``
=====================================  ==============  ===============================================
spare cells, all                       0.16 mW         0.09 mW own, 1.24 mW in the eight slices
spare flops' clock pins (internal)     0.16 mW         0.09 mW own
spare cells' leakage                   0.00014 mW      0.00011 mW own
level's total                          38.13 mW        307.80 mW over the hierarchy
=====================================  ==============  ===============================================

The spares take 1.33 mW of the hierarchy's 307.80 mW (0.4%), nearly all of it in the spare flops' clock
pins. Their leakage is below a microwatt a level at TT.

Clock tree of the slice (finding J1)
------------------------------------

Release 1.1's gated slice tree came out one level deeper than 1.0's (219 to 256 buffers, 5 to 6 levels), and
every register was clocked about 35 ps later at both corners. Scratch runs of the tree stage on the 1.1
placement traced it:

- The sinks are the same in both releases: 5,489, of which 4,431 sit behind the same 13 register clock
  gates. The SRAM gates are set aside before the build and are not sinks.
- The gate swap, the gate's move to the SRAM and the constraints make no difference. With all 11 SRAM gates
  deleted, or with 1.0's constraints, the tree is the same.
- The level is the tree builder's own choice. The root buffer drives a single buffer 70 um away, and the
  level count flips with small changes of the clock port's drive (4 levels with a strong driver model, 7
  with a weak one, 6 for 1.0 with ``-no_timing``).

The level itself costs about 5 ps. The 35 ps came from the project's SRAM clock hook, which chose each SRAM
buffer's tap by arrival alone. With the gate's 48 to 58 ps in the path, only the root's single-load net was
early enough, so 10 of the 11 SRAM buffers (``BUFx12f``, 2.34 fF each) hung at the far end of that trunk
net, driven by a ``BUFx6f`` sized for one load, and every register's clock passed through it. The registers'
mean clock at SS went from 186.1 to 231.2 ps across the hook.

The hook now takes no tap on a tree net with a single load, and the SRAM buffer is a ``BUFx6f``, which
loads its tap net half as much (commit 966e8a4). With that fix the aim of 25 ps before the registers'
mean fell between taps: six SRAMs ended 14 to 40 ps after the mean, and their inputs took 2,737 hold
buffers (slice-s12a). Aimed 50 ps before the mean, every SRAM takes the earliest tap within reach and is
clocked 16 ps before to 8 ps after it (commit 704790c). The tree keeps the builder's six levels.

=============================================  ===============  ===============  ===============  ===============
Figure                                         1.0 (slice-c1)   1.1 (slice-c3)   tap fix, aim 25  1.2 (slice-s12b)
                                                                                 (slice-s12a)
=============================================  ===============  ===============  ===============  ===============
tree buffers, levels                           219, 5           256, 6           231, 6           231, 6
sinks                                          5,489            5,489            5,605            5,605
reference register's clock, SS / FF            165.2 / 107.2    202.8 / 142.4    170.4 / 113.2    172.2 / 115.2
SRAMs clocked from the registers' mean         -33.4 to +37.4   -30.9 to +7.1    -23.6 to +39.6   -15.8 to +7.6
hold buffers in the final layout               2,427            882              2,737            1,328
setup at SS / hold at FF (sign-off)            +4.3 / +9.3      +9.6 / +3.6      +8.3 / +6.8      +13.2 / +4.3
register branch's narrowest window             +14.8            +15.9            +16.8            +20.4
=============================================  ===============  ===============  ===============  ===============

Times are in ps. The reference register's clock is sign-off's clock arrival figure, the window is setup at
SS plus hold at FF on one endpoint that a branch port starts (``make branch-window``), and slice-sp1 (spares
before the fix) read the window at +17.1 ps. The 1.2 column is the same in slice-s12b and slice-s12c, and
its narrowest window is ``u_ctrl.word[15]`` (+15.3 ps of setup, +5.2 ps of hold).

Candidate outputs' hold padding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow pads the hold of the top's candidate outputs as if the reference were 40 ps later, because flat,
the reference is the mean of all registers, nearly all inside the slices. Release 1.1 raised the padding
from 25 to 40 ps, after 25 ps had left -3.7 ps of flat hold at FF with the late slice clocks. With the slice
clocked 32 ps earlier, flat timing at FF reads the candidate outputs:

=============================  ===========================  ========================
Padding, layout                Flat hold at FF, ``cand_*``  Top sign-off setup, hold
=============================  ===========================  ========================
25 ps, trial (top-pad25)       +13.0 ps                     +40.5 ps, +3.2 ps
40 ps, 2765ad2 (top-s12a)      +23.7 ps                     not run (stopped)
40 ps, 1.2 (top-s12c)          +28.8 ps                     +95.3 ps, +6.9 ps
=============================  ===========================  ========================

A padding of 25 ps would now hold, but the layout with it came out with less hold margin at sign-off, on
scan links inside the band, so the padding stays at 40 ps. The 1.2 row's flat hold was read in a scratch
session on the flat netlists and parasitics that ``make bus-report`` exported for run flat-b2 (mode func,
FF, ``report_checks -path_delay min -to [get_ports cand_*]``): ``u_cand.output_word[8]`` to
``cand_data[8]``.

Recording runs (slice-s12c, top-s12c, top-s12d)
-----------------------------------------------

On the new machine, ``make slice-final top-final`` from commit c5d7c53 rebuilt both levels in 245 s, and
the final DEFs equal those of slice-s12b and of the layouts of commit 704790c bit for bit (SHA-256
``25dcfe61...`` for the slice, ``a7a00e86...`` for the top). Runs slice-s12c and top-s12c were started side
by side with ``--record``:

- slice-s12c: SIGNOFF PASS in 1,264 s, with the same figures as slice-s12b.
- top-s12c: SIGNOFF FAIL in 3,616 s, on levels alone ("no run of its own has judged this GDS"). Its power
  check gave 2.78 mW, the top's own cells without the slices, with the note that the slices' power was
  only what Liberty states, and its IR drop (0.495% VDD, 0.372% VSS) left out the slices' currents too.
  The slice's run had emptied ``build/signoff/srch_slice`` at its start and had not yet written its report
  when these checks ran. Every other check passed.
- top-s12d, ``signoff run signoff/srch_top.toml --only power,levels --record`` once the slice's report was
  there: levels passed, each slice counted with the 38.13 mW of its own run, and the record took 307.80 mW
  over the hierarchy.

``runs/signoff.csv`` holds the figures of these three runs (commit 8f0479c).

Timing of 1.1 beside 1.2
------------------------

======================================================  ===================  ===================
Figure                                                  1.1 (signoff-c3)     1.2 (signoff-c12)
======================================================  ===================  ===================
slice setup at SS, hold at FF (sign-off)                +9.6, +3.6 ps        +13.2, +4.3 ps
slice clock latency (reference register, SS)            202.8 ps             172.2 ps
top setup at SS, hold at FF (sign-off)                  +40.5, +6.7 ps       +95.3, +6.9 ps
flat timing, functional, SS / FF                        +21.2 / +4.2 ps      +19.3 / +5.9 ps
flat timing, shift, SS / FF                             +166.2 / +4.2 ps     +211.8 / +5.9 ps
register branch's narrowest window                      +15.9 ps             +20.4 ps
======================================================  ===================  ===================

The top's worst setup path is a divider step of ``u_norm`` in both releases
(``u_norm.g_step[9]`` to ``u_norm.g_step[10].digits[0]`` in 1.2), 55 ps better in 1.2; why was not traced.
Its worst hold path at FF is the scan link from ``u_links.g_link[2].occupancy[2]`` to
``u_links.g_link[1].ready``.

Sign-off
--------

Run signoff-c12 was one ``make signoff SIGNOFF_JOBS=12`` from a clean clone of commit 8f0479c with an
empty build folder:

- It rebuilt both levels, and the final DEFs equal those of the recording runs bit for bit.
- srch_slice: SIGNOFF PASS, 30 checks (slice-c12), the record among them. Setup +13.2 ps at SS, hold +4.3
  ps at FF (both on the register branch, ``bc_in_data`` into ``u_ctrl.word``), IR drop 0.145% VDD and
  0.241% VSS, power 38.13 mW, mutants 27 of 30 and 18 of 20 (26 of 30 by the design bench alone),
  coverage 100% of 481 lines and 196 branches, the rtl check with 996 of 18,201 compare points on random
  cycles (993 in 1.1).
- srch_top: SIGNOFF PASS, 31 checks (top-c12). Setup +95.3 ps, hold +6.9 ps, IR drop 0.789% VDD and
  0.752% VSS, power 307.80 mW over the hierarchy, mutants 27 of 30 and 19 of 20, coverage 100% of 895
  lines and 368 branches, all 6,451 registers proved by the rtl check, drc with no marker outside the 17
  rules that stock blocks break (on 526 of the die's 2,627 windows).
- Every project check passed: floorplan and channels (10.836 and 10.8 um) with the spare counts of both
  levels, pin order and pin file, SLVT 8.8% (slice), 8.1% (top) and 8.7% overall, flat timing +19.3 /
  +5.9 ps (functional) and +211.8 / +5.9 ps (shift), the SRAM clock gate proof (11 of 11), scan shift
  through 4 of 4 and 36 of 36 chains, reset from unknown at both levels, broadcast latency 3 cycles at all
  eight slices, bus nets, and the IR sum 0.934% VDD and 0.993% VSS.
- ``make signoff`` ended with exit status 0 after 3,578 s.

From the log::

    SIGNOFF PASS srch_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, antenna, rebuilt
    make signoff exit status 0, 3578 s

Release 1.2 (slice-rel12, top-rel12)
------------------------------------

``signoff run signoff/srch_slice.toml --release -j 4 --out build/signoff/slice_rel12`` on the same checkout
gave SIGNOFF PASS in 2,080 s (slice-rel12). It started once the slice's part of signoff-c12 had passed,
while the top's part ran, with an output folder of its own so that the top's levels check kept the slice's
report. ``signoff run signoff/srch_top.toml --release -j 8 --out build/signoff/top_rel12`` then gave
SIGNOFF PASS in 2,865 s (top-rel12), after signoff-c12 had ended. From the two logs::

    SIGNOFF PASS srch_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  mutants      2 of 2 items passed, 1580 s
    PASS  drc          3 of 3 items passed, 2682 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       15 of 15 items passed, 179 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srch_top: 31 passed; not applicable: frozen, antenna, rebuilt

The first line is slice-rel12's verdict, the rest top-rel12's last checks and verdict.

The commit is tagged ``v1.2``.

Hand-off (handoff-r6, flat-b3)
------------------------------

In the same checkout, after signoff-c12: ``make handoff`` (40 s) and ``make handoff-readback`` (241 s) as
run handoff-r6, which wrote ``runs/handoff_readback.rst``; ``make bus-report BUS_RUN=flat-b3``, whose
fragments in ``doc/generated`` equal those of flat-b2 but for the run's name and commit; and ``make
pin-table``, which wrote ``doc/srch_top_pins.csv`` unchanged. The read-back gives the sign-off figures
within 2.7 ps at the slice and 6.2 ps at the top, and every figure on sign-off's own parasitics within
1.6 ps. The bounds file without its reset lines was refused as a planted fault.

Not checked
-----------

- The hook's tap choice was not traced further: with an aim of 25 ps the SRAMs' arrivals split into two
  groups, and which rounds of the hook or which crowding moves made them is not known.
- The top's margin cells (27 repair buffers in the east margin) are up to 105.2 um from a spare group, and
  no rule covers them.
- No change was made with the spares. Their use in metal alone, the ``[frozen]`` table of kind
  ``base_layers`` and the stitching of a used flop wait for release 1.3.
- Sign-off's structure and equivalence checks pass with the spares in, and were not asked to judge them:
  the spares' outputs are open and their inputs tied, so no compare point reaches them.
