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
