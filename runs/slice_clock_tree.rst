Slice clock tree: latency, SRAM clocks and hold
===============================================

Runs slice-c1 to slice-c4, the clock tree of ``srch_slice``.

The first tree (slice-c1), with RVT buffers from the stock list, had 280 ps of latency. The SRAMs, hung
on the nearest ungated leaf up to 100 um away, were clocked at 432 ps, so hold repair added 5,896 buffers
and still missed by 65.3 ps.

Three changes were made for slice-c4:

- The tree buffers are SLVT (BUFx4f to BUFx16f), with the clock wire estimate set on M5 as the closing
  notes give: latency 172 to 184 ps after the build, 204 to 216 ps after the repairs.
- The SRAM clock pins are disconnected before the build. Afterwards each SRAM gets a BUFx12f of its own
  beside a tap of the ungated tree, chosen to clock it 25 ps before the registers' mean. The SRAM paths
  have more than 360 ps of setup slack, so an early SRAM clock saves hold buffers at their inputs.
- The register branch of ``bc_in`` shared the fixed input net of the feedthrough, so hold could not be
  padded there (-49.5 ps at ``u_ctrl.word[56]``). Each feedthrough now has an input buffer of its own, and
  the feedthrough cells are locked after placement so that legalization for the tree does not move them.

==============  ==========  ==========
Figure          slice-c1    slice-c4
==============  ==========  ==========
WNS             -36.2 ps    -9.8 ps
TNS             -9,572 ps   -2,066 ps
hold            -65.3 ps    +2.1 ps
latency         280 ps      204-216 ps
==============  ==========  ==========

Final SRAM clock arrivals against the registers' mean are -49.5 to -43.3 ps for five SRAMs, -19.3 to
+0.6 ps for five, and +21.7 ps for accumulator bank 7 in the north-east corner, whose nearest ungated taps
are all late.

The remaining negative slack is on the feedthrough outputs. The layout tool times the reference pin of an
output delay at its early arrival on the capture side and at its late one on the launch side, about 30 ps
of the clock's latency. OpenROAD, on the DEF of slice-c1, took one arrival for both and read the same
feedthrough at -6.8 ps where the layout tool read -36.2 ps. The figure that counts is the sign-off
command's.
