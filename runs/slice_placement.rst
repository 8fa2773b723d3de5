Slice placement: feedthroughs and port registers
================================================

Runs slice-p0 to slice-p2, placement of ``srch_slice`` at 904 ps, 6 threads.

The first placement (slice-p0) missed by 76.9 ps, almost all of it on the 256 feedthroughs and on the own
link's output. The stock placement stage removes every buffer before timing-driven global placement and
then buffers the ports again, but it never buffers a net that runs from port to port, so the 198 result
feedthroughs became bare 160 um wires::

  res_in_data[100] (in)   32.58 fF  120.77 ps slew
  res_out_data[164] (out)           276.78 ps slew, arrival 149.6 ps

With that cured by timing-driven placement under its own option, the feedthroughs still took 150 to 185 ps
against the 110 ps budget, and the own link 180 ps against 140 ps, because the resizer left inverter pairs
at arbitrary places and the output register stood 47 um from its pin::

  u_detect.link_data[0] QN 64.6  _29714_ INVx1 61.3  output225 13.0+40.1  -> 179.9 ps, slack -39.9

The placement hook rebuilds each feedthrough as an input cell at its pin, one repeater halfway and an
output cell at the other pin (BUFx12f, INVx8, INVx6, SLVT), with both runs held to M5, and holds the port
cells and port registers at their pins through global placement before it releases them to the legalizer.
A repair stage (``repair_design``, then ``repair_timing -setup`` with a 10 ps margin and detailed
placement) now follows detailed placement. A second repeater was slower (slack +17.7 against +21 ps).

=====================  ==========  ==========
Figure                 slice-p0    slice-p2
=====================  ==========  ==========
WNS                    -76.9 ps    +7.6 ps
TNS                    -8,047 ps   0
feedthrough pin to pin 150-185 ps  102 ps
own link to pin        180 ps      120 ps
cells                  25,068      27,346
=====================  ==========  ==========

The final cell choice (inverters for repeater and output cell) took the feedthroughs to 90 ps at
placement and WNS to +19.7 ps.

Other faults met on the way: the placer panics (LPN-0009) on a held cell that belongs to a region, so held
cells leave the port band and rejoin it on release; cells that the hooks create were not joined to the
supplies (1,448 open supply pins found by the stage's own checks), so every hook ends with
``global_connect``; the hooks ran before the flow set the don't-use list, so ``buffer_ports`` took
HB1xp67, and they now set it first.

Not checked here: clock tree, routing and sign-off timing.
