Top placement: scan outputs, test nets and port registers
=========================================================

Runs top-2 to top-2b, placement of ``srch_top`` on the slice's placement views.

top-2 missed by 872.7 ps, set by test paths. The lockup latch after each slice chain opens on the falling
edge, so it launches at 452 ps, and no wire could meet the 450 ps functional output budget on
``scan_out``. Each slice chain now ends latch, AND with ``test_mode``, port: with ``test_mode`` held at 0 in
``func`` the path has no way through, and in ``shift`` it passes. The constraints hold ``scan_en`` at 0 in
the functional sign-off mode and leave it free in the flow, so that hold is still repaired on the chains.

The next run left the scan inputs unbuffered up to row 3 and the slice reset with a slew of 855 ps::

  scan_in[28] (in)  ...  u_slice_7/scan_in[0]   slack -516.7
  main_reset_n$_DFF_P_ ... 165 loads, 854.7 ps slew ... u_slice_7/rst_n   slack -728.5

A script now builds repeater chains for the scan inputs and outputs, one repeater in the band and one in
each channel, and trunks up the central channel for ``scan_en``, ``test_mode`` and the slice reset. The
legs are kept from the placement repair, which had cut them for length and put its buffers over the
slices, and are routed on M6 and M7. The chain to row 3 went from 863 to about 250 ps.

The front-end, candidate and register-port registers first sat in fenced strips over their pins. Their
input paths need hold buffers, which could not enter the fences (2,683 hold buffers and -107 ps left).
They are now moved over their pins after global placement and not fenced. Global placement also spilled
band logic up the central channel and over row 0, which soft blockages on the channels and margins
stopped.

==========  ==========  ==========
Figure      top-2       top-2b
==========  ==========  ==========
WNS         -872.7 ps   0.0 ps
TNS         -35,232 ps  0
band full   34%         35%
==========  ==========  ==========

The top's figures rest on the slice's views, so they are estimates until the slice is routed.
