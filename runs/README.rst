Runs
====

Every run that reached a stage worth recording, in order. Figures are the layout tool's at the end of the
stage: setup at SS with 5% OCV and 27 ps uncertainty, hold at FF with 8 ps (from the clock tree on;
placement figures use ideal clocks and hold is not yet repaired there). Top figures rest on the slice's
views and are estimates. Overflow is global routing's, in tracks over the adjusted capacity. Area is the
standard-cell area with taps. The records beside this table give cause and fix for the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - slice-p0
     - 8bc1cd2
     - slice
     - place
     - -76.9
     - -8,047
     - -8.9
     -
     -
     - 25,068
     - ``slice_placement.rst``
   * - slice-p2
     - 56e32b7
     - slice
     - place
     - +7.6
     - 0
     - -6.6
     -
     -
     - 27,346
     - ``slice_placement.rst``
   * - slice-c1
     - 56e32b7
     - slice
     - clock tree
     - -36.2
     - -9,572
     - -65.3
     -
     -
     -
     - ``slice_clock_tree.rst``
   * - slice-c4
     - 56e32b7
     - slice
     - clock tree
     - -9.8
     - -2,066
     - +2.1
     -
     -
     -
     - ``slice_clock_tree.rst``
   * - slice-g1
     - 56e32b7
     - slice
     - global route
     - -36.5
     - -3,537
     - +0.8
     - 449
     -
     -
     - ``slice_global_route.rst``
   * - slice-f1
     - acd8e0d
     - slice
     - detailed route
     - -8.2 (1)
     - -75
     - +5.7
     - 19 (2)
     - 0
     - 29,275
     - ``slice_global_route.rst``
   * - slice-s1
     - acd8e0d
     - slice
     - sign-off (full)
     - -1.7 (sign-off)
     - -4.1
     - +6.4
     - 0
     - 0
     - 29,275
     - ``slice_signoff_1.rst``
   * - slice-s2
     - 5abee73
     - slice
     - sign-off (full)
     - +6.3 (sign-off)
     - 0
     - +1.4
     - 0
     - 0
     - -
     - ``slice_signoff_2.rst``
   * - slice-s3
     - 64c3f39
     - slice
     - sign-off (full)
     - pass
     - 0
     - pass
     - 0
     - 0
     - -
     - ``slice_signoff_2.rst``
   * - top-2
     - 8bc1cd2
     - top
     - place
     - -872.7
     - -35,232
     -
     -
     -
     - 36,204
     - ``top_placement.rst``
   * - top-2b
     - 56e32b7
     - top
     - place
     - 0.0
     - 0
     - -9.0
     -
     -
     - 36,207
     - ``top_placement.rst``
   * - top-5
     - 56e32b7
     - top
     - global route
     - -86.8
     - -5,326
     - -42.3
     - 0
     -
     - 43,214
     - ``top_clock_tree.rst``
   * - top-12
     - acd8e0d
     - top
     - global route
     - -26.2
     - -26.2
     - +6.7
     - 0
     -
     - 38,644
     - ``top_clock_tree.rst``
   * - top-r6
     - 5abee73
     - top
     - final, sign-off timing items
     - +42.1 (sign-off)
     - 0
     - +5.2
     - 0
     - 0
     - 22,424
     - ``top_route.rst``
   * - slice-r7
     - 3062fef
     - slice
     - final, sign-off slack
     - -4.9 (sign-off)
     - -12.5
     - -1.4
     - 0
     - 0
     - 27,299
     - ``slice_outline.rst``
   * - slice-r8
     - 3062fef
     - slice
     - final, sign-off slack
     - -5.2 (sign-off)
     - -18.7
     - -1.5
     - 0
     - 0
     - -
     - ``slice_outline.rst``
   * - slice-r9
     - 3062fef
     - slice
     - final, sign-off slack
     - +2.7 (sign-off)
     - 0
     - +1.2
     - 0
     - 0
     - -
     - ``slice_outline.rst``
   * - slice-s4
     - 3062fef
     - slice
     - sign-off (full)
     - +2.7 (sign-off)
     - 0
     - +1.2
     - 0
     - 0
     - -
     - ``slice_outline.rst``
   * - slice-s5
     - 33b21f2
     - slice
     - sign-off (full, recording)
     - met (sign-off)
     - 0
     - -0.9
     - 0
     - 0
     - 27,260
     - ``slice_outline.rst``
   * - top-r7
     - 3062fef
     - top
     - final, flat timing
     - +20.5 (flat)
     - 0
     - -17.0 (flat)
     - 0
     - 0
     - 19,973
     - ``top_signoff.rst``
   * - top-r8
     - 3062fef
     - top
     - final, flat timing
     - +14.5 (flat)
     - 0
     - -0.1 (flat)
     - 0
     - 0
     - 19,923
     - ``top_signoff.rst``
   * - top-r10
     - 33b21f2
     - top
     - final, sign-off without levels
     - -25.7 (flat)
     - -
     - +4.8 (flat)
     - 0
     - 0
     - 19,984
     - ``top_signoff.rst``

(1) All of it on the feedthrough outputs, from the layout tool's reading of output-delay reference pins;
every feedthrough is within its 110 ps budget pin to pin (87.9 ps at most).
(2) At global routing, over the adjusted capacity only; every such edge still had free tracks.

Cells count what the layout holds at that stage: the slice's 25,068 are its synthesized cells; the top's
include its 14,500 tap cells.
