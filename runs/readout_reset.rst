Extra bench: main reset in the readout's scan
=============================================

Runs rr-v1, rr-p1, rr-m1, fn-rr-slice, fn-rr-top, gl-rr, ci23 and p5, on commits 812a727 to f8f3108. No
RTL and no layout file changed. The case and its reasons are in the verification note, section "Main
reset in the readout's scan".

A copy of the RTL in which the main reset leaves ``head_sent`` in ``slice_detect`` (``rtl/slice_detect.sv``,
line 193) passed every run of CI. The locked cases never assert the main reset while a slice scans. The
new case ``readout_reset`` does so twice, and then runs a search that lists the first scanned entry of
every slice.

Verilator builds
----------------

Three builds of the sign-off command's sources of ``srch_top`` with ``tb/srch_tb.sv``, run at
``+period_ns=0.8138`` in the project's root:

- rr-v1: the RTL as committed. ``readout_reset`` passes at 144 cycles a sample (135,452 cycles, 1.7 s) and
  at 160 (149,836 cycles, 2.0 s).
- rr-p1: a copy that prints each slice's readout phase and ``head_sent`` at the first cycle of each main
  reset. All eight slices are in the scan at both resets, at both spacings. Partly sent entries: slices 1,
  3, 4 and 7 at the first reset (``head_sent`` 001, 011, 001, 001), and slices 1, 2 and 5 at the second
  (001, 001, 001 at 144 cycles; 001, 011, 001 at 160).
- rr-m1: a copy without the reset of ``head_sent``. ``readout_reset`` fails at both spacings::

    BENCH FAIL ../extra/readout_reset: list word 0 is 028098079040179d, expected 020080083d001b3f
    (cycle 73672, sample 472, time 59969000)

  The expected word is the peak of hypothesis 8 at position 32 (metric 16,872), slice 4's first entry. The
  word received is the next peak, hypothesis 10 at position 38 (metric 15,490). The twelve cases of
  ``tests/cases/`` and ``two_periods`` pass on this copy at 144 and at 160 cycles.

Sign-off checks
---------------

- fn-rr-slice and fn-rr-top: ``make ci-slice-function`` and ``make ci-top-function`` at 812a727 (lock,
  design, bench, coverage and mutants, with every extra bench). Both pass: 100% of 481 lines and 196
  branches in the slice and of 907 and 366 at the top, mutants 27 of 30 and 18 of 20 at the slice and 27
  of 30 and 19 of 20 at the top, the survivors of the verification note. No draw holds the lost reset of
  ``head_sent``.
- gl-rr: the gate-level benches that run p5's gatesim check built, at both levels, for the synthesized
  and the final netlist, run by their ``.cmd`` lines with ``+test=../extra/readout_reset`` and with
  ``+slot=160`` added: 32 runs from seeds 1 to 3 and from all ones, every one ``BENCH PASS``. The
  sign-off command's gatesim check runs the design bench alone, so it does not run this case.
- ci23: ``.ci/run`` in a clean clone of 3650074 with an empty HOME, while run p5 shared the machine: 12
  parts passed and none failed in 1,179 s.
- p5: ``make signoff SIGNOFF_JOBS=10`` in a clean clone of 812a727 rebuilt both levels and ran the full
  sign-off command and every project check. The slice gave SIGNOFF PASS (29 checks) with the figures of
  p4. The top failed the faults check alone: the planted fault ``head_sent_reset_lost`` made its coverage
  run fail as intended, on ``readout_reset`` at list word 0, but the expected text named the run
  ``test=../extra/readout_reset`` where the command prints ``test=readout_reset``. f8f3108 corrects the
  text, and the top's sign-off was run again in the same clone at f8f3108 (run p5b). Every project check
  passed in p5, with the figures of p4: flat timing func setup +15.0 ps, hold +22.3 ps (SS) and +5.6 ps
  (FF), bus nets 205 judged with the worst at 1.225, IR sum 1.043 / 1.005%.
- p5b: ``signoff run signoff/srch_top_1229.toml -j 10`` in p5's clone at f8f3108, with p5's layout and
  slice report: SIGNOFF PASS, 31 checks, in about 41 minutes. Setup +20.9 ps, hold +4.1 ps at FF, 334.31
  mW, IR 0.857%, coverage 100% of 907 lines and 366 branches, mutants 27 of 30 and 19 of 20, the figures
  of p4. Excerpt of its log and report::

    PASS  gatesim      24 of 24 items passed, 465 s
    PASS  mutants      2 of 2 items passed, 1297 s
    PASS  drc          3 of 3 items passed, 2160 s
    PASS  faults       24 of 24 items passed, 315 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srch_top_1229: 31 passed; not applicable: frozen, antenna, rebuilt

    faults/head_sent_reset_lost: the command exited with 1 and printed 'run test=readout_reset of
    srch_tb does not pass'
