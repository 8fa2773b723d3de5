Top on the final slice views, flat timing and the first sign-off run
====================================================================

Runs top-r7 to top-r10 rebuilt the top on each new slice and timed both levels flat
(``make flat-timing``). Run top-r10 (layout of commit 33b21f2) then had its first sign-off run with every
check but levels, ir and power, which need a passing slice run on the same GDS
(``signoff run signoff/srch_top.toml --only ...``, folder ``build/signoff/top_t1``).

Clock balance between the levels
--------------------------------

Flat timing of top-r7 read -17.0 ps of hold at FF on ``cand_data``. Flat, the port delays count from the
mean clock arrival of all registers, and 44,000 of the 50,000 are in the slices, which arrived 35 to 50 ps
after the band's registers at SS and 50 to 65 ps after at FF. The trunk had been balanced to the midpoint
of the slice view's earliest and latest register (165.7 ps), but most slice registers sit near the latest,
behind the clock gates. The slice's view session now writes the registers' mean clock arrival at SS
(196.5 ps in top-r8) beside the views, and the trunk balances to that. Top-r8 read +14.5 ps (SS) and
-0.1 ps (FF) flat, the FF miss again on ``cand_data``, since the trunk's wires scale less between the
corners than the band's buffers.

For top-r10 the flow padded the candidate outputs' hold as if their reference were 75 ps later. That
overshot: flat timing reads +4.8 ps at FF but -25.7 ps of setup at SS on ``cand_data[14]``, with the band's
registers clocked 82 ps after the slices' at SS in this build. The padding is to be sized from the flat
skew of each corner instead of one figure.

Sign-off run top_t1
-------------------

Passed: lock, size, design, grid, placement, corners, macros, constrained, exceptions, clocks, sdc,
coverage, lvs, gatesim, bench, among others. Failed::

  fail latch: 32 latches not listed under [[allow]] what = "latch": u_slice_0_lockup_0, ...
  fail constant_output: 5 constant outputs not listed ...: cand_data[58], ... cand_data[62]
  fail macros: 32 of 2200 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[0], ...
  error registers: 48 of 6442 registers' next states are undecided, with differences elsewhere: u_norm...

The lockup latches and the constant bits 62 to 58 of the candidate word now have [[allow]] entries, and
the slices' scan inputs are listed as rewired by scan under [[inserted]]; neither change has been run yet.
The undecided registers are in the divider of ``u_norm`` (the rtl check's proof against the RTL); they are
open. The checks that the run left out (levels, ir, power) and those still running when this record was
written (drc, slack, mutants, faults) are not judged here.

Candidate padding sized from the flat skew
------------------------------------------

Flat timing of the layout of 33b21f2 (the build of top-r10) gave the mean clock arrival of each level's
registers: the slices' registers arrive 18 ps after the top's at FF and 15 ps before them at SS (late
arrivals, 43,912 slice and 6,358 top registers). Flat, the reference of the candidate outputs is the mean of
all registers, so those outputs lose 18 ps of hold at FF. The flow now pads them as if the reference were
25 ps later (``constraints/srch_top.sdc``); sign-off reads the file without the padding.

Run top-r11 (commit c49ce9d, on the slice of slice-r13) reads flat +12.9 ps of setup at SS and +8.0 ps of
hold at FF in the functional mode, and +133.0 ps and +8.0 ps in the shift mode (``make flat-timing``).

Sign-off runs top_t2, top_eq and top_cross (top-r11)
----------------------------------------------------

A run of every check but the simulations, drc, lvs, levels, ir and power (``build/signoff/top_t2``) passed
slack (+22.7 ps setup, +6.8 ps hold), clocks, electrical, sdc, placement, macros, grid, routing and the
structure check with the new [[allow]] entries. It failed:

- crossings: the configuration listed no crossing. The register port's handshake (request and acknowledge
  through two-stage synchronizers), the two resets, the held fields of the handshake and the scan data into
  the slices are now listed; crossings then passes (``build/signoff/top_cross``), the scan data entry taken
  on its reason alone, as the command prints.
- equiv and rtl: ``u_slice_*/scan_in*`` is no port of the top, so [[inserted]] ports cannot name it. The
  slices' scan inputs are instead held at the RTL's value of 0 in the functional comparison (the slice's
  own proofs show them unused with ``scan_en`` at 0). Both checks then pass (``build/signoff/top_eq``).
  The rtl check's note: 24 of 21,624 compare points (registers of the ``u_norm`` divider lookup) rest on
  20,000 random cycles and are not proved.

Full sign-off run top-s1 (top-r11)
----------------------------------

The first full run of the top, after the slice's passing run slice-s7, passed 27 checks, among them bench,
coverage, mutants, gatesim, equiv, rtl, crossings, slack, clocks, lvs and power (541.9 mW over the
hierarchy). It failed:

- ir: 1.734% of VDD against 1.6%, 12.1 mV at ``u_slice_6``. The slices' four worst points read 12.0 to
  12.1 mV and the band no more than 8.3 mV, so the drop lies in the path down to the slices' M6 pins. With
  the top's M7 straps at 5.4 um instead of 10.8 um (top-r12) a run of the ir check alone read 0.430% (VDD)
  and 0.388% (VSS) (``build/signoff/alt_ir``); that run had no slice power, since the slices' power comes
  with the levels check, so its figure does not stand. The full run top-s2 reads 1.395%.
- drc: 13,925 markers of M4.W.3 (an M4 shape 96 nm tall, four times the minimum width). Every one lies
  inside an SRAM footprint inside a slice: they are the supply vias of the slice's SRAM grid, whose M4
  landing is the overlap with the SRAM's M4 pin. The slice's own run takes the SRAMs as their LEF pins and
  judges nothing inside them; the top's run reads the slice's GDS, in which the SRAMs are empty cells. This
  is listed as a 'tool:' row in ``signoff/pending``, and ``make drc-black-boxes`` stands in for it: it
  reads the markers of the top's last run and fails unless every marker of M4.W.3 lies inside an SRAM of a
  slice (13,925 of 13,925 in top-s1; its planted fault adds one marker in the band and is caught).
- faults: the IR sum's clean run failed, since the top's drop was over its limit.
- record: no row for the top in ``runs/signoff.csv``; the next run records.

Full sign-off run top-s2 (top-r12, commit 8d3b5f7, recording)
-------------------------------------------------------------

Top-r12 is top-r11 with the M7 straps at 5.4 um; the slice is unchanged, and its run slice-s8 feeds it at
every crossing of those straps. Top-s2 passed 28 checks: among them slack (setup +35.1 ps, hold +5.3 ps on
the slice's views), ir (VDD 1.395%, VSS 1.330%, both at slice nodes), levels (the slice's run says PASS),
power (542.1 mW), bench, coverage (100% of lines, 99.7% of branches; not reached: one branch of
``rtl/reset_sync.sv``), mutants (26 of 30, 19 of 20 in control), gatesim, equiv, rtl, crossings and lvs.
The verdict is SIGNOFF FAIL:

- drc (open, 'tool:' row): 13,853 markers of M4.W.3, every one inside an SRAM of a slice
  (``make drc-save drc-black-boxes``: 13,853 of 13,853).
- faults: ``ir_sum_over_limit`` errored, since its clean command handed the slice's report to the IR sum
  as the top's, which the sum rejects as a report of the same design. The fault now reads the top's report
  saved after its run (``make ir-save``); it has not yet run inside a top run.

With the slice's figures of slice-s8, the IR sum is 1.609% (VDD) and 1.577% (VSS) against 2%
(``make ir-sum``). Flat timing on top-r12: +13.8 ps (SS) and +5.3 ps (FF) in the functional mode,
+132.5 ps and +5.3 ps in the shift mode.

Full sign-off run top-s3 (top-r12, commit 19859f9, recording)
-------------------------------------------------------------

The same layout as top-s2, with the IR-sum fault reading the top's saved report. 29 checks passed, the
planted faults among them; the verdict is SIGNOFF OPEN, with only drc open (the 'tool:' row on M4.W.3
inside the slices' SRAMs). Figures are those of top-s2.

Drc run top-d1 (layout of top-r12 rebuilt, commit f8e47c0, sign-off command 1.6d)
---------------------------------------------------------------------------------

The layout was rebuilt from the committed files (``make top-final``) and the deck run alone with the
sign-off command's version 1.6d, to try the 'tool:' row on M4.W.3 again. It read the same 13,853 markers
of M4.W.3 as top-s2 and top-s3 (526 of 2,627 windows, 2,437 s at -j 8), and ``make drc-black-boxes`` on its
markers read 13,853 of 13,853 inside the SRAM footprints of the slices. The rule forbids an M4 shape
whose vertical width is an even multiple of 24 nm. The SRAMs' own LEF supply pins are 96 nm tall, and the
M4 landing of each via from the slice's M5 straps takes the pin's height. The slice's run takes the SRAMs
as black boxes and judges nothing inside them; the top's run reads the slice's GDS, where the SRAM cells
are empty, and judges the landings alone. The row stays open, with ``make drc-black-boxes`` standing in.

Function run top-f1 (commit 4f5c124)
------------------------------------

The bench's new run ``test_mode`` raises a read of ``ID`` at the control reset's release: it is
acknowledged at the eighth ``ctl_clk`` edge in the functional mode and at the sixth with ``test_mode`` at
1, since the pin then bypasses the synchroniser's two stages. ``signoff run signoff/srch_top.toml --only
lock,design,bench,mutants,coverage``: 12 runs pass; coverage 100% of lines (871) and of branches (368),
where top-s3 left the bypass branch of ``rtl/reset_sync.sv`` unreached; mutants 27 of 30 (was 26) and 19
of 20. The draw now includes the bypass's pin stuck at 1, which ``test_mode`` catches. A copy of
``rtl/reset_sync.sv`` without the bypass, simulated with ``+test=test_mode`` alone, fails with 8 edges
where 6 are expected.

Full sign-off runs slice-s9 (commit 4ea628a) and top-s4 (commit 4ea628a)
-------------------------------------------------------------------------

Both levels were rebuilt from the committed files (``make top-final``, 4 min 38 s); the layout figures
equal those of 8d3b5f7's. With the bench's twelve runs the slice's run slice-s9 says SIGNOFF PASS with 29
checks: setup +2.3 ps (SS), hold +1.9 ps (FF), VDD drop 0.214% and VSS 0.247%, power 67.4 mW, coverage
100% of lines (481) and branches (196), mutants 26 of 30 and 18 of 20. Its first attempt failed only
record, since the two new bench figures were not yet in ``runs/signoff.csv``; ``--only bench --record``
at each level wrote them.

Top-s4 passed 29 checks (slack +35.1 ps and +5.3 ps, ir VDD 1.395% and VSS 1.330%, power 542.1 mW,
levels, lvs, coverage 100% of lines and branches, mutants 27 of 30 and 19 of 20) and kept drc open on
the 'tool:' row. Its verdict was SIGNOFF FAIL on faults: ``ir_sum_over_limit`` and
``drc_marker_outside_black_box`` errored, since their clean commands read the top's report and marker
list saved after an earlier top run (``make ir-save``, ``make drc-save``), and a clean build has none.
Both faults now read excerpts of top-s4 committed in ``tests/faults`` (``make fault-fixtures
FIXTURE_RUN=top-s4``): the top's ir check and the first 400 markers of M4.W.3. A faults-only run then
passed 8 of 8 (``build/signoff/top_faults``). On top-s4's own files, ``make drc-black-boxes`` read 13,853
of 13,853 markers inside the slices' SRAMs and ``make ir-sum`` 1.609% (VDD) and 1.577% (VSS) against
2%. The project's other checks, run again on the rebuilt layout, all pass with the figures of 8d3b5f7:
floorplan and channels, SLVT share (8.6%, 7.8%, 8.5% overall), bus nets, flat timing (+13.8 and +5.3 ps
functional, +132.5 and +5.3 ps shift), scan shift (4 of 4 and 36 of 36 chains), reset from unknown at
both levels and broadcast latency (3 cycles at all eight slices).

Full sign-off run top-s5 (commit 3bc87da, recording)
----------------------------------------------------

The layout of top-s4, with the two faults reading the committed excerpts. 30 checks passed and the
verdict is SIGNOFF OPEN, with only drc open on the 'tool:' row. Excerpt of its summary lines, each with
items of its report (``build/signoff/srch_top/report.json``; long paths cut)::

  PASS  slack        42 of 42 items passed, 146 s
        setup/func/SS: 0.035061 ns (at least 0), u_norm.g_step[6].g_radix4.g_carry.remainder[0]$_DFF_P_/QN
          to u_norm.g_step[7].g_radix4.g_carry.remainder[25]$_DFF_P_/D
        hold/func/FF: 0.005283 ns (at least 0), u_regs.win_len_m1[1]$_DFF_P_/QN
          to u_norm.g_hypothesis[14].g_root[0].sum[20]$_DFF_P_/SI
  PASS  coverage     3 of 3 items passed, 163 s
        lines: 100 % (at least 90), 871 of 871 covered
        branches: 100 % (at least 90), 368 of 368 covered
  PASS  ir           2 of 2 items passed, 754 s
        drop/VDD: 1.3951 % (at most 1.6), 9.77 mV at u_slice_6 (265.934, 450.101)
        drop/VSS: 1.33 % (at most 1.6), 9.31 mV at u_slice_3 (82.806, 620.721)
  PASS  mutants      2 of 2 items passed, 857 s
        all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
        control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
  OPEN  drc          3 of 4 items passed, 2393 s
        fail rule/M4.W.3: 13853 of 'M4 vertical width may not be an even integer multiple of its minimum
          width' at (203.74, 36.79) in srch_top, ... and 13850 more; stock blocks have none [open: tool: ...]
  PASS  levels       1 of 1 items passed, 0 s
        srch_slice: build/signoff/srch_slice/report.json says PASS
  PASS  faults       8 of 8 items passed, 119 s
  SIGNOFF OPEN srch_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, rebuilt

On its files ``make drc-black-boxes`` reads 13,853 of 13,853 markers inside the slices' SRAMs, and
``make ir-sum`` 1.609% (VDD) and 1.577% (VSS) against 2%.
