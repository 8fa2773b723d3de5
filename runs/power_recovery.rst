Power recovery, release 1.1
===========================

Every SRAM of release 1.0 takes the main clock in every cycle. The macros' Liberty charges 1.345 pJ on each
edge of the clock pin, whatever the chip enable, so the eleven SRAMs of a slice draw 32.7 mW of clock power
even where they are idle. Release 1.1 gates each SRAM's clock with a clock gate whose enable is the macro's
own registered chip enable (``rtl/sram_256x64.sv`` and ``rtl/sram_64x256.sv``). This note records the power
of release 1.0 by class at both levels, for the whole workload and for a search, and estimates release 1.1
from the SRAMs' access rates before any 1.1 layout existed, then measures release 1.1 in the same way.

``make power-record`` writes each level's table into ``build/power`` from the sign-off reports and the window
runs described below. The figures here were copied from those tables.

Release 1.0 by class
--------------------

The classes come from each run's ``report.json`` and ``power/instances.tsv``. The macro clock row is the
energy per edge of each macro's clock pin in the Liberty that the run read, times the toggle rate of that
pin in the run's activity. The rest of the macros' Liberty power is split into their leakage and their data
and control pins. Specified macro power is ``[power] macro_mw`` of the slice's limits (2 mW for each
``fakeram_256x64`` and 3 mW for each ``fakeram7_64x256``), which the sign-off command adds to each instance.
Clock tree, sequential and combinational are the report's own figures and include their leakage. The
generator fails unless the rows add up to the report's total within 0.005 mW.

.. list-table:: ``srch_slice``, mW
   :header-rows: 1

   * - Class
     - Whole run (slice-c1)
     - In window (slice-pw1-in)
     - Out of window (slice-pw1-out)
     - Search
     - 1.1 whole run (slice-g1)
     - 1.1 search (slice-pw2)
   * - Specified macro power
     - 25.00
     - 25.00
     - 25.00
     - 25.00
     - 25.00
     - 25.00
   * - Macro clock pins (Liberty)
     - 32.73
     - 32.73
     - 32.73
     - 32.73
     - 3.16
     - 0.20
   * - Macro leakage (Liberty)
     - 1.42
     - 1.42
     - 1.42
     - 1.42
     - 1.42
     - 1.42
   * - Macro data and control pins (Liberty)
     - 0.13
     - 0.20
     - 0.00
     - 0.00
     - 0.07
     - 0.00
   * - Clock tree
     - 1.67
     - 1.95
     - 1.17
     - 1.18
     - 1.75
     - 1.20
   * - Sequential
     - 3.98
     - 5.28
     - 1.54
     - 1.56
     - 3.89
     - 1.59
   * - Combinational
     - 2.51
     - 3.79
     - 0.20
     - 0.23
     - 2.67
     - 0.23
   * - Total
     - 67.45
     - 70.37
     - 62.07
     - 62.12
     - 37.96
     - 29.64
   * - Standard-cell leakage, within the three rows above
     - 0.09
     - 0.09
     - 0.10
     - 0.10
     - 0.09
     - 0.11

Of the slice's 67.45 mW over the workload, 59.28 mW is the macros' (25.0 mW specified and 34.3 mW from
their Liberty) and 8.2 mW the standard cells'. The macro clock pins alone are 32.73 mW, and they are the same
in every stretch, because the clock pin's energy does not depend on the enable.

.. list-table:: ``srch_top`` with its eight slices, mW
   :header-rows: 1

   * - Class
     - Whole run (top-c1)
     - In window (top-pw1-in)
     - Out of window (top-pw1-out)
     - Search
     - 1.1 whole run (top-g1)
     - 1.1 search (top-pw2)
   * - Slices, specified macro power
     - 200.00
     - 200.00
     - 200.00
     - 200.00
     - 200.00
     - 200.00
   * - Slices, macro clock pins (Liberty)
     - 261.86
     - 261.86
     - 261.86
     - 261.86
     - 25.26
     - 1.57
   * - Slices, macro leakage (Liberty)
     - 11.34
     - 11.34
     - 11.34
     - 11.34
     - 11.34
     - 11.34
   * - Slices, macro data and control pins (Liberty)
     - 1.04
     - 1.59
     - 0.03
     - 0.04
     - 0.58
     - 0.03
   * - Slices, standard cells
     - 65.32
     - 88.13
     - 23.32
     - 23.75
     - 66.49
     - 24.15
   * - Top, clock tree
     - 1.78
     - 1.77
     - 1.77
     - 1.77
     - 1.72
     - 1.71
   * - Top, sequential
     - 0.63
     - 0.60
     - 0.61
     - 0.61
     - 0.63
     - 0.61
   * - Top, combinational
     - 0.16
     - 0.15
     - 0.15
     - 0.15
     - 0.23
     - 0.21
   * - Total
     - 542.14
     - 565.45
     - 499.07
     - 499.51
     - 306.26
     - 239.61

The slices' standard cells are shown as one row here. The generated table splits them into clock tree,
sequential and combinational as for the slice.

How the top's figure holds the slices'
--------------------------------------

The top's power run has no SRAM of its own. Each ``srch_slice`` instance is a hardened block, and its row in
the top's ``instances.tsv`` is 0 W. The sign-off command adds the block's power to the top's
``macro_power_mw``, taken from the block's own sign-off run unless ``[power] macro_mw`` names the block.
The report of top-c1 says so in its power check:

::

    note: each srch_slice counts with the 67.45 mW of its own run

Its ``macro_power_mw`` is 539.57 mW, which is 8 x 67.446 mW, and the top's own cells add 2.57 mW (clock
tree 1.78, sequential 0.63, combinational 0.16), for 542.14 mW. The eight slices therefore count at the
power of ``u_slice_0`` in the slice's run, since the slice's workload is the top's bench with
``"instance": "dut.u_slice_0"``.

Where the slice's report is missing, the top counts its own cells alone and does not fail (run top-s6 gave
2.574 mW that way, see ``closure.rst``). A window run of the top must also count the slices at their power
in the same window, not at the whole run's. Each window configuration of the top therefore sets
``macro_mw.srch_slice`` to the ``power_mw`` of the slice's run of that window. The report then notes that
the power of ``srch_slice`` is what ``power.macro_mw`` states, and the generator fails unless the top's
``macro_power_mw`` equals eight times that figure (562.92 mW in top-pw1-in, 496.54 mW in top-pw1-out).

The search figure
-----------------

The power run's workload is the ``workload`` run of the locked bench. It has four SSB periods of 128
positions with the strobes one window apart, so 512 of its 757 samples (68%) are in the window. A search is
mostly out of the window. The search takes an SSB period of 20 ms, which is 153,600 samples at 7.68 Msps,
and a window of 1,024 positions. The interface note allows 1 to 1,024 positions in ``WIN_LEN_M1``
(FOLIGNO-SRCH interface, section "Register port"), and 1,024 is both the reset value and the largest window,
which gives the highest in-window share that a search can have.

The whole-run figure is kept as an upper bound. The search figure is built from the power of two stretches
of ``workload``:

- The in-window stretch holds the 512 in-window slots, from 33,893.672 to 100,543.784 ns.
- The out-of-window stretch holds the 150 slots just before them, from 14,367.272 to 33,893.672 ns. The
  search is already in its accumulate phase there (from 13,485.4 ns), and only sample words reach the
  slices.

Each stretch starts half a clock period before the first slot's word is in the slice's input register, so
every edge lies inside exactly one stretch. The times come from a simulation of the workload on the RTL with
probes bound into the slices and the top (``make power-words``), which prints each broadcast word at
``u_slice_0`` and each change of the search phase. The generator checks that the in-window samples form one
stretch, that every slot is 130.176 ns, and that the out-of-window stretch holds nothing but samples in the
accumulate phase.

The search figure weights the two by their share of an SSB period: 1,024 / 153,600 = 0.006667 in the
window and 0.993333 out of it. A search thus gives 62.12 mW a slice and 499.5 mW over the hierarchy,
against 67.45 and 542.1 mW over the workload.

The search figure uses the in-window power of a 128-position window for a window of 1,024 positions. For
release 1.0 this holds, because every SRAM clock runs in every cycle and each slot accesses two accumulator
banks whichever banks hold the position. The readout and the configuration loads are left out of the search.
The workload's readout and list phases take 0.77 us (100,414 to 101,188 ns). Eight times that for 1,024
positions, once per search, adds less than 0.01 mW a slice averaged over one period.

Running the windows
-------------------

The project's sign-off configurations are not edited for a window. For each level and stretch, the
generator writes a configuration into ``build/power`` that includes the level's own and adds the window
keys, for example ``build/power/top-pw1-in.toml``:

.. code-block:: toml

    include = "signoff/srch_top.toml"

    [power]
    from_ns = 33893.672
    to_ns = 100543.784
    macro_mw.srch_slice = 70.36519218549843

Included files add up, and a key set twice to different values is an error, so ``signoff validate`` checks
each file before its run. Each stretch then runs as
``signoff run build/power/NAME.toml --only power -j 4 --out build/signoff/NAME``, the slice's before the
top's. The run takes its name from the file. The generator reads back the counted stretch from the
activity run's command line (``+so_from_ns``, ``+so_to_ns``) and checks ``workload_ns`` against it. A
missing report, figure, instance table, activity or Liberty stops it with a message, and no figure is ever
printed as zero for want of a value. The planted fault ``power_figure_missing`` of the top's sign-off
renames one figure of the slice's report and expects that message from ``make power-classes``.

Estimate of release 1.1
-----------------------

With each SRAM's clock gated by its own chip enable, the macro's clock pin toggles only in cycles whose edge
samples the enable high. Its Liberty clock power then falls to 2.976 mW times the share of cycles with the
enable high. Everything else is taken as in release 1.0. The specified macro power cannot fall, because the
sign-off command adds ``macro_mw`` to every instance whatever its activity, so 25 mW a slice and 200 mW over
the hierarchy stay.

The slot schedule (FOLIGNO-SRCH specification, section "Slot schedule and the choice of LANES") gives
these accesses in each 144-cycle slot:

- Each window SRAM is read in the 96 lane cycles of an in-window slot. The window write of every sample
  takes 8 cycles (four reads and four writes) on the SRAM that holds the entry, which is 4 cycles a slot on
  average for each of the two.
- The replica SRAM is read 27 times in an in-window slot and never out of the window. A configuration load
  costs it 2 cycles a word (a read and the merged write).
- An accumulator bank in use is written once in an in-window slot of the first period, and read and written
  in later periods. Two of the eight banks are in use in each slot. With 128 positions the workload uses
  banks 0 and 4 alone.

The chip-enable duty in the activity of each run agrees with that reading:

.. list-table:: Chip enable high, % of cycles
   :header-rows: 1

   * - Macro
     - Schedule, in window
     - Schedule, out of window
     - Whole run (slice-c1)
     - In window (slice-pw1-in)
     - Out of window (slice-pw1-out)
     - Search
   * - Window SRAM 0 and 1
     - 100 / 144 = 69.44
     - 4 / 144 = 2.78
     - 45.66 and 45.58
     - 69.44 and 69.44
     - 2.63 and 2.93
     - 3.08 and 3.37
   * - Replica SRAM
     - 27 / 144 = 18.75
     - 0
     - 12.42
     - 18.75
     - 0
     - 0.13
   * - Accumulator banks 0 and 4
     - 1.75 / 144 = 1.22 (four periods)
     - 0
     - 0.90
     - 1.22
     - 0
     - 0.01
   * - Accumulator banks 1 to 3 and 5 to 7
     - 0 with 128 positions
     - 0
     - 0
     - 0
     - 0
     - 0

The whole run adds the 192 replica words of the configuration (384 cycles) and the readout's 128 reads of
each bank in use. In a search of 1,024 positions the accumulator accesses spread over all eight banks, and
their sum is the same. The eleven macros' clock power then falls from 32.73 mW to 3.14 mW over the workload,
4.76 mW in the window, 0.17 mW out of it and 0.20 mW in a search.

.. list-table:: Before and after, mW
   :header-rows: 1

   * - Figure
     - 1.0 (runs)
     - 1.1 estimate
     - 1.1 measured
   * - Slice, whole workload
     - 67.45 (slice-c1)
     - 37.85
     - 37.96 (slice-g1)
   * - Slice, search
     - 62.12 (slice-pw1-in, slice-pw1-out)
     - 29.59
     - 29.64 (slice-pw2-in, slice-pw2-out)
   * - Hierarchy, whole workload
     - 542.14 (top-c1)
     - 305.38
     - 306.26 (top-g1)
   * - Hierarchy, search
     - 499.51 (top-pw1-in, top-pw1-out)
     - 239.22
     - 239.61 (top-pw2-in, top-pw2-out)
   * - Macro clock pins, one slice, whole workload
     - 32.73
     - 3.14
     - 3.16
   * - Macro clock pins, one slice, search
     - 32.73
     - 0.20
     - 0.20

The estimate recovers 29.6 mW a slice over the workload (44%) and 32.5 mW in a search (52%), which is
236.8 and 260.3 mW over the hierarchy. It keeps the clock tree of release 1.0. The eleven new clock gates add
about 0.01 mW a slice, judging by the gates of 1.0 that are mostly shut (0.47 to 1.2 uW each in slice-c1).
The eleven buffers that drive the SRAM clock pins in 1.0 (``sram_clock_*``, 0.31 mW a slice, 0.20 mW of it
switching) would drive only the gates' clock inputs if they stay in 1.1's tree, so the clock tree may also
fall. Neither is in the figures above.

Release 1.1 measured
--------------------

``make power-record POWER_RUN=pw2 POWER_SLICE_WHOLE_RUN=slice-g1 POWER_TOP_WHOLE_RUN=top-g1`` ran the four
windows on the 1.1 databases of commit 88ee1f4, which the clean checkout of run signoff-c2 rebuilt bit for
bit. The measured figures lie within 0.4% of the estimate:

=======================================  ============  ============  ============  ==============
Figure                                   1.0           1.1 estimate  1.1 measured  Bar of 1.1
=======================================  ============  ============  ============  ==============
slice, whole workload                    67.45 mW      37.85 mW      37.96 mW      at most 45 mW
slice, search                            62.12 mW      29.59 mW      29.64 mW
hierarchy, whole workload                542.14 mW     305.38 mW     306.26 mW     at most 360 mW
hierarchy, search                        499.51 mW     239.22 mW     239.61 mW
macro clock pins, one slice, workload    32.73 mW      3.14 mW       3.16 mW
=======================================  ============  ============  ============  ==============

The macros' clock pins now toggle at their chip-enable rate, and in the window they read 4.76 mW, the
estimate exactly. The slice's clock tree rose from 1.67 to 1.75 mW over the workload, since the tree
holds 256 buffers against 219 and the SRAM gates add 11 cells. Sequential and combinational power are
within 0.2 mW of 1.0's. The recovery is 29.5 mW a slice (44%) over the workload and 32.5 mW (52%) in a
search, which is 235.9 and 259.9 mW over the hierarchy. The 25 mW a slice of specified SRAM power stays,
as expected. No further recovery was taken: the next classes are the slices' sequential cells (3.9 mW a
slice over the workload, 1.6 mW in a search) and the specified SRAM power, which no design change moves.

IR drop fell with the power:

=======  ======================  ======================
Level    1.0 (slice-c1, top-c1)  1.1 (slice-c3, top-c3)
=======  ======================  ======================
slice    0.219% VDD, 0.252% VSS  0.205% VDD, 0.191% VSS
top      1.396% VDD, 1.330% VSS  0.786% VDD, 0.749% VSS
sum      1.615% VDD, 1.582% VSS  0.991% VDD, 0.940% VSS
=======  ======================  ======================

Timing moves that the gates caused, and their fixes, are recorded in ``release_1_1.rst``.

Release 1.2: spare cells
------------------------

Release 1.2 adds spare cells at both levels (``release_1_2.rst``). Their inputs are tied, so only the
spare flops' clock pins switch, since the flops are sinks of the clock tree. The power check of the
recording runs slice-s12c and top-s12d gives, over the whole workload at TT (``make power-classes`` and
``scripts/power_record.py`` with ``--whole-only``):

=====================================  ==============  ==============  ==============
Figure                                 1.1             1.2             of it spares
=====================================  ==============  ==============  ==============
slice, whole workload                  37.96 mW        38.13 mW        0.16 mW
top's own cells                        2.58 mW         2.78 mW         0.09 mW
hierarchy, whole workload              306.26 mW       307.80 mW       1.33 mW
=====================================  ==============  ==============  ==============

The top's own figure is the hierarchy's less eight slices. The spares' leakage is 0.00014 mW a slice and
0.00011 mW at the top; the rest is the spare flops' clock pins. Beside the spares, the slice's tree of 231
buffers (256 in 1.1) and the top's new layout move the figures. The search figure was not measured again for
1.2. The static IR drop of 1.2 is 0.145% VDD and 0.241% VSS at the slice and 0.789% VDD and 0.752% VSS at
the top (slice-c12, top-c12), summed 0.934% and 0.993% (``make ir-sum`` in signoff-c12).

Runs
----

- The whole-run figures are those of slice-c1 and top-c1, the sign-off runs of release 1.0 (``make
  signoff`` of 6efaae6). Their reports were copied into ``build/signoff/srch_slice`` and
  ``build/signoff/srch_top``.
- Run slice-pw0 (``signoff run signoff/srch_slice.toml --only power -j 4 --out build/signoff/slice_pw0``)
  gave 67.446 mW on copies of the release databases, the figure of slice-c1.
- Runs slice-pw1-in, slice-pw1-out, top-pw1-in and top-pw1-out were made by ``make power-record
  NUM_CORES=4 POWER_REUSE=1 POWER_ESTIMATE=1 POWER_SLICE_WHOLE_RUN=slice-c1 POWER_TOP_WHOLE_RUN=top-c1`` at
  19b55cd, with the new files in the working tree. Slice-pw1-in had been run by hand before with the same
  window keys, and the target kept it after checking its counted stretch. The power check took 443 and
  515 s on the slice's windows and 222 and 234 s on the top's, on four threads.
- Runs slice-pw2-in, slice-pw2-out, top-pw2-in and top-pw2-out were made by ``make power-record
  POWER_RUN=pw2 POWER_JOBS=3 POWER_SLICE_WHOLE_RUN=slice-g1 POWER_TOP_WHOLE_RUN=top-g1`` at commit db097f2,
  on the layouts of 88ee1f4, with the whole runs of slice-g1 and top-g1.
- Run fault-pw1 planted the fault ``power_figure_missing`` alone, in a trial configuration under
  ``build/power``, and passed with "the command exited with 2 and printed 'has no figure
  sequential_power_mw'".

Not checked
-----------

- The estimate left out the clock gates and the change of the clock tree, and took the activity of
  release 1.0's netlist for every other cell. The measured figures include them.
- The search figure takes the in-window power of a 128-position window for a window of 1,024 positions.
  With gated SRAM clocks the accumulator's accesses of a larger window spread over all eight banks, and
  their sum is the same, but this was not simulated.
- The readout and configuration loads are left out of the search.
- The plan takes the specified SRAM power for each active macro, while the sign-off command adds it to every
  instance. This record follows the sign-off command.
- Glitch power is left out by the sign-off command's power check.
