Top clock tree: the trunk to the slices and the slice views
===========================================================

Runs top-4 to top-12, clock tree and global routing of ``srch_top``.

A fishbone trunk left row 3 215 ps after row 0, and the balancing loop chased its own delay buffers. The
trunk is now an H-tree: up the central channel to its middle, split to the middle of rows 0 and 1 and of
rows 2 and 3, then a leaf under each slice, five buffers to every slice clock pin. The band's tree is fed
from the branch of rows 0 and 1, which shares most of the trunk with the slices, and the balancing reads
the slice view's own latency.

With views written from the slice's placement, the slice's clock pin carried 640 fF at SS and 860 fF at FF
(no tree inside), the leaf drove it with 450 to 800 ps of slew, and at FF the slice pins came 167 ps after
the band. Hold at row 0 then took buffers on the broadcast, and row 3 paid for them in setup (top-5)::

  u_seq.bc_col0_word[0] ... hold4548 ... hold6039 ... u_slice_3/bc_in_data[0]  slack -101.6

Views written from the slice's clock tree (145 ps of latency in the view, a few fF at the pin) met hold
everywhere with the same flow (top-12). The slice pins are clocked at 291 to 309 ps and the band at 439 ps.

==========  ==========  ==========
Figure      top-5       top-12
==========  ==========  ==========
WNS         -86.8 ps    -26.2 ps
TNS         -5,326 ps   -26.2 ps
hold        -42.3 ps    +6.7 ps
overflow    0           0
==========  ==========  ==========

The one endpoint left in top-12 is ``scan_in[28]`` into ``u_slice_7``: the input delay counts from the band's
registers, the slice pins are clocked about 140 ps earlier, and the view asks 33 ps of setup before the pin
for a 690 um repeater chain of about 250 ps. In ``func`` the scan enable is 0, so this path carries nothing
there; the next run cuts it in the functional mode only, with that reason.

Flat timing of both levels on global-route estimates (``make flat-timing``) gave row 3's broadcast +283.8
and +204.1 ps, its result lanes +227.2 and +133.7 ps and their readies +421.6 and +362.7 ps at SS (columns
0 and 1), and +132.8 to +183.3 ps on the same paths at FF. Its worst figures were -67.3 ps (the same scan
input, through hold buffers inside the slice) and -12.0 ps of hold at ``cand_data[39]``, where flat timing
counts the port budget from the mean clock of both levels' registers rather than the band's.
