Extra bench: two periods over every accumulator bank
====================================================

Runs slice-xb1, slice-xb2, top-xb1, top-xb2, xb-t1 and the mutant runs mut5-a1 to mut5-b2, on 19b55cd
with the 1.1 RTL in the working tree.

Every multi-period case of the design bench has a window of at most 128 positions, so banks 1 to 3 and 5
to 7 of the accumulator store were never read in the accumulate phase by a run that checks the result. A
read that the macro misses returns the word of its last access instead, which is valid data, never
unknown. The testbench and its cases are locked at release 1.0, so the new run ``two_periods`` (1,024
positions, two periods, one listed peak for every hypothesis) stands in ``tests/extra/`` and runs in the
same testbench as an extra bench of both sign-off configurations.

A scratch copy was made of the 1.1 RTL with the read term of ``store_enable[5]`` stuck at 0 (mut5-a). The
design bench passes it in mut5-a1, and ``two_periods`` fails in mut5-a2::

  PASS  bench        15 of 15 items passed, 26 s
  FAIL  bench        0 of 1 items passed, 23 s
        fail run/test=two_periods: BENCH FAIL ../extra/two_periods: list word 0 is 00cd181079803503,
        expected 00cd181076c03503 (cycle 349890, sample 2394, time 316301000)

The word is the peak of hypothesis 3 at position 838 with metric 33,740 against 33,718. Its window sum has
lost one word of bank 5, and the generator's emulation of the same missed read gives the same word. A
second copy whose bank 5 macro is enabled only on writes (mut5-b) also misses the readout's scan reads.
``long_window`` catches that one (list word 8 is the status word, where a ninth entry is expected), and so
does ``two_periods``.

================================  ====================  ========================
Mutant or check                   Design bench alone    With ``two_periods``
================================  ====================  ========================
mut5-a, slot read of bank 5 lost  survives              caught (list word 0)
mut5-b, bank 5 enabled on writes  caught (long_window)  caught (list word 0)
slice coverage, slice-xb1         100% of 481 and 196   100% of 481 and 196
top coverage, top-xb1             100% of 895 and 368   100% of 895 and 368
slice mutants, slice-xb2          26 of 30, 18 of 20    26 of 30, 18 of 20
top mutants, top-xb2              27 of 30, 19 of 20    27 of 30, 19 of 20
================================  ====================  ========================

The run takes 354,210 cycles and 7.9 s in a bench check (xb-t1), and 11.9 s of processor time in the
mutant check's reading of the RTL, where ``long_window`` takes 7.4 s. Slice-xb2 took 639 s and top-xb2
1,025 s at ``-j 3``. Neither draw holds a read of an upper bank, so ``two_periods`` catches nothing there
that the design bench misses, and the top keeps the four survivors of release 1.0. At the slice one
survivor differs from release 1.0's: ``~rst_n`` inverted in the clock gate of the bank 2 macro, which
leaves the gate open outside reset and changes only power.

Not run: gatesim with the extra bench, which the sign-off command does not take, and the four-state
simulator on ``two_periods``.
