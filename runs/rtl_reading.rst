Mutant run: three part-selects read differently
===============================================

First mutant run of both levels at commit 56e32b7.

With no mutant on, every run but the reset sweep failed on the design as the mutant run reads it::

  with no mutant on, run test=workload of srch_tb does not pass on the RTL as Yosys reads it:
  BENCH FAIL workload: list word 0 is 8000000000000000, expected 0252801bc8a09387

The lists came out empty, so no candidate passed the threshold. Each slice module was then read alone the same
way and simulated inside the otherwise unchanged RTL, and three modules failed: ``slice_window``,
``slice_derot`` and ``slice_accum``. A gate-level reading of the same module passed. Each of the three
assigns to a part-select with a variable base inside a procedure (the window merge
``merged_word[16*slot_index[3:0] +: 16]``, the derotator result ``derotated[16*result_stream +: 16]``, and
the accumulator's ``write_fields[operand_hypothesis][21*operand_root +: 21]``). Rewritten as loops over the
constant fields with a compare, all three pass in that reading (commit 4c9a35b), and the bench is
unchanged on the RTL.

This is a difference between readers of one legal construct, not a fault of the design, but the RTL must
mean one thing to every tool, so the loops stay.
