Slice global and detailed route: the channel between the accumulator pairs
==========================================================================

Runs slice-g1 and slice-f1, global and detailed routing of ``srch_slice``.

Global routing of slice-g1 overflowed by 449 tracks, all within x 95 to 115 um and y 10 to 30 um, the
channel between the two south accumulator pairs::

  GRT-9010 414 gcell edges exceed the adjusted capacity by 449 tracks
  GRT-9011 Tightest area (106.0, 16.0) (108.3, 18.2) um: 121%

The channel was 16 um wide, took the pin edges of banks 1 and 2, and was packed to 85% with the result
logic (``u_detect``, ``u_mean``) that feeds the own link at the south pins, while the north channel was at
6%. The two setup misses inside the slice (``u_detect.entry_position`` -36.5 ps, ``u_derot.increment``
-28.9 ps) were detours around it. A partial placement blockage was ignored by the placer and broke
legalization on the endcaps under it (DPL-0033). The pairs moved to 60.0 and 116.5 um, which widens
the channel to 23 um (west gap 26 um, east gap 16 um).

The register branch behind ``bc_in`` is the narrowest window in the slice: the 150 ps budget bounds it
from above and the zero minimum input delay from below, and both checks lose the OCV of the clock paths
of the reference register and the port register, which share no credit. The stock repair padded hold
there and broke setup (-15.3 ps at ``u_ctrl.word[63]``). A scripted pass now swaps the cells on each
register branch to their SLVT twins while setup fails and hold still holds.

==================  ==========  ============  ===========
Figure              slice-g1    slice-f1 GR   slice-f1 DR
==================  ==========  ============  ===========
WNS                 -36.5 ps    -17.9 ps      -8.2 ps
TNS                 -3,537 ps   -2,730 ps     -75 ps
hold                +0.8 ps     +0.8 ps       +5.7 ps
overflow            449         19            -
DRC markers         -           -             0
feedthrough         -           94.7 ps       87.9 ps
own link            -           104.6 ps      99.7 ps
register branch     -           +0.4 / +0.8   +0.3 / +5.7
==================  ==========  ============  ===========

The detailed-route figures are from the layout tool's extraction. Every negative figure there is again on
the feedthrough outputs (see the clock tree record). SLVT is 11.6% of the cells, with 1,578 hold buffers
and 196 clock buffers. 48 feedthrough nets leave M5 for part of their length after detailed routing
(DRT-9860).

Not checked here: the sign-off command's timing on its own extraction (the register branch result depends
on which reference register it picks), IR drop, DRC and LVS decks.
