Slice timing margins by path class
==================================

The slice meets 904 ps in sign-off run slice-s9 (commit 4ea628a, layout rebuilt from the committed
files, SIGNOFF PASS) with setup +2.3 ps at SS and hold +1.9 ps at FF in mode func. This note reads the 20 worst
setup paths at SS and the 20 worst hold paths at FF of that run, groups every endpoint by class, and
compares them with the route stage's timing of the same layout (``5_route_timing.rpt``, made on the DEF
whose hash the run lists among its inputs). Mode shift was read from the same run.

The run's reports list five paths per corner, and its endpoint table (``timing/func/<corner>/sta.tsv``)
gives the worst slack of each of the 25,252 endpoints. For the stages of each path, the run's
netlist (``layout/final.v``), SPEF and Liberty files were timed with OpenSTA under
``constraints/srch_slice.sdc``, one thread per corner. This analysis is kept outside the project's files. It picked other
reference registers for the port budgets (``u_mean.sums[1][16]`` at SS and ``u_ctrl.word[59]`` at FF) and
read +2.8 and +3.8 ps. With the registers that sign-off chose (``u_mean.sums[4][2]`` and
``u_replica.older_word[38]``, from its endpoint table) it gives sign-off's figures exactly, and every figure
below is read that way.

Setup at SS
-----------

All 20 worst setup endpoints are on the register branch, from ``bc_in_data`` to ``u_ctrl.word``. The
budget of 727 ps counts from the reference register's late arrival, 183.4 ps. Data is the delay from the
port to the D pin after the budget, hold bufs is the part of it in hold buffers, clock is the capture
register's early arrival and check is its setup time with its threshold. The hold column gives the same
endpoint's slack at FF, so the two slack columns together are the endpoint's window.

==============  ========  ========  =======  =====  =========  =====  =======
Start           Register  Setup SS  Hold FF  Data   Hold bufs  Clock  Check
==============  ========  ========  =======  =====  =========  =====  =======
bc_in_data[37]  word[37]  +2.3      +7.9     105.6  59.8       154.6  13.2 SL
bc_in_data[44]  word[44]  +3.0      +6.6     105.8  59.9       156.9  14.7 R
bc_in_data[32]  word[32]  +3.2      +6.6     105.8  60.1       157.0  14.6 R
bc_in_data[24]  word[24]  +3.5      +10.1    98.2   63.9       149.0  13.9 SL
bc_in_data[23]  word[23]  +3.6      +7.3     82.9   60.0       149.0  29.0 R
bc_in_data[27]  word[27]  +3.9      +6.5     81.8   49.4       148.8  29.6 R
bc_in_data[22]  word[22]  +3.9      +7.2     82.6   59.9       149.0  29.0 R
bc_in_data[25]  word[25]  +4.0      +10.4    98.1   71.2       148.9  13.4 SL
bc_in_data[10]  word[10]  +4.3      +7.0     101.7  76.1       154.8  15.3 R
bc_in_data[58]  word[58]  +4.4      +6.8     99.1   66.5       154.1  17.1 R
bc_in_data[26]  word[26]  +4.5      +6.3     81.3   49.1       148.8  29.5 R
bc_in_data[18]  word[18]  +4.6      +9.2     104.3  80.0       155.8  13.4 SL
bc_in_data[28]  word[28]  +4.7      +6.3     81.0   49.0       148.6  29.6 R
bc_in_data[29]  word[29]  +5.5      +3.9     89.9   42.8       148.5  19.7 R
bc_in_data[1]   word[1]   +6.0      +4.7     88.9   65.6       156.4  28.0 R
bc_in_data[20]  word[20]  +6.1      +5.3     88.3   65.6       155.8  28.0 R
bc_in_data[8]   word[8]   +6.5      +10.2    102.3  56.5       154.7  12.5 SL
bc_in_data[34]  word[34]  +6.5      +5.8     91.7   68.7       156.0  24.5 R
bc_in_data[0]   word[0]   +6.6      +4.3     88.4   65.6       156.4  28.0 R
bc_in_data[30]  word[30]  +6.7      +8.4     94.7   60.0       148.3  13.5 SL
==============  ========  ========  =======  =====  =========  =====  =======

The worst path as sign-off reports it (``timing/func/SS/setup.rpt``, two clock lines left out)::

                    0.0377    0.0011    0.1834 ^ u_mean.sums[4][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.7270    0.9104 v input external delay
     2    3.1301    0.0212    0.0066    0.9170 v bc_in_data[37] (in)
     1    0.5223    0.0105    0.0319    0.9489 v hold29058/Y (BUFx2_ASAP7_75t_R)
     1    0.5263    0.0104    0.0279    0.9769 v hold29059/Y (BUFx2_ASAP7_75t_R)
     1    0.6544    0.0152    0.0391    1.0160 v input116/Y (BUFx4_ASAP7_75t_R)
                    0.0353    0.0018    1.0586 ^ u_ctrl.word[37]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                             -0.0270    1.0316   clock uncertainty
                             -0.0132    1.0184   library setup time
                                        0.0023   slack (MET)

The worst path of every other class at SS:

======================  ================================================  ======  ==========================================
Class                   Worst path                                        Slack   Limited by
======================  ================================================  ======  ==========================================
Port segments           ``res_in_data[76]`` to ``res_out_data[140]``      +11.3   110 ps pin to pin, 98.7 ps used, wire 48.2
Link outputs            ``u_detect.link_data[0]`` to ``res_out_data[0]``  +39.7   clock to Q 52.7, output buffer 34.0
Power stage             ``u_power.energy[16]`` to ``power[22]``           +22.3   carry chain of 25 cells, 816 ps
Window read to lanes    ``u_window.read_data[0][146]`` to ``u_lanes``     +24.2   15 cells, 11 full adders, 785 ps
Alignment to lanes      ``u_align.aligned_taps[191]`` to ``u_lanes``      +28.9   15 cells, 11 full adders, 791 ps
Derotator               ``u_derot.partial_steps[0]`` to ``increment``     +25.3   carry chain, 813 ps
Accumulator add         ``u_accum.operand[0]`` to ``write_fields``        +104.3  cells, 722 ps
SRAM input              ``write_fields[1][22]`` to bank 4 ``wd_in``       +197.0  macro setup 50.0, five hold buffers
SRAM read, accumulator  bank 7 ``rd_out[43]`` to ``read_data``            +588.3  access 239.8 (218 with 10% derate)
SRAM read, window       bank 0 ``rd_out[146]`` to ``read_data``           +618.2  access 239.8, AND2 33.9
Scan input              ``scan_in[0]`` to ``read_data[0][8]`` SI          +211.1  450 ps budget, four hold buffers
======================  ================================================  ======  ==========================================

The window SRAMs' access is registered at once and leaves more than 600 ps, so the window read into the lanes
is limited by the adder cells after that register, not by the SRAM.

Hold at FF
----------

All 20 worst hold endpoints are again on the register branch. The minimum input delay of 0 counts from
the reference register's early arrival, 96.6 ps. Clock is the capture register's late arrival, check its
hold time, and layout the same endpoint's hold slack in the route stage's report (two endpoints are not
among the 20 that it lists).

==============  ==============  =======  ========  ====  =========  =====  ======  ======
Start           Register        Hold FF  Setup SS  Data  Hold bufs  Clock  Check   Layout
==============  ==============  =======  ========  ====  =========  =====  ======  ======
bc_in_data[3]   word[3]         +1.9     +15.0     39.9  27.4       121.9  4.7 SL  +5.4
bc_in_data[5]   word[5]         +2.2     +9.6      42.0  30.0       121.0  7.4 R   +5.6
bc_in_valid     word_valid      +2.2     +17.0     36.1  0.0        116.6  5.9 L   +6.0
bc_in_data[4]   word[4]         +2.3     +15.0     39.8  20.7       121.5  4.6 SL  +5.7
bc_in_data[14]  word[14]        +2.4     +18.1     39.3  24.5       120.8  4.7 SL  +5.9
bc_in_data[2]   word[2]         +2.6     +12.5     40.9  26.2       122.0  4.9 SL  +6.0
bc_in_data[6]   word[6]         +2.8     +14.4     39.9  27.4       121.1  4.5 SL  +6.2
slice_id[2]     slice_index[2]  +2.8     +10.9     42.2  25.5       121.4  6.6 SL  +5.4
bc_in_data[16]  word[16]        +2.9     +14.4     39.9  27.4       121.0  4.6 SL  +6.5
bc_in_data[15]  word[15]        +2.9     +14.5     39.8  27.4       120.9  4.6 SL  +6.5
bc_in_data[9]   word[9]         +3.0     +12.4     40.9  29.4       119.3  7.2 R   +6.5
bc_in_data[12]  word[12]        +3.2     +14.7     39.6  27.2       120.5  4.5 SL  +6.7
bc_in_data[13]  word[13]        +3.2     +14.7     39.6  20.7       120.5  4.5 SL  +6.7
bc_in_data[29]  word[29]        +3.9     +5.5      36.5  17.2       114.5  6.6 R   +6.7
bc_in_data[7]   word[7]         +3.9     +14.9     40.4  25.0       120.5  4.5 SL  +7.4
bc_in_data[31]  word[31]        +4.1     +12.9     40.8  28.8       117.7  7.6 R   +6.8
bc_in_data[11]  word[11]        +4.1     +13.7     39.8  20.8       119.9  4.4 SL  -
slice_id[0]     slice_index[0]  +4.2     +10.3     42.0  24.7       121.4  5.0 SL  +6.7
bc_in_data[38]  word[38]        +4.2     +13.1     40.1  28.8       117.3  7.2 R   +6.8
bc_in_data[0]   word[0]         +4.3     +6.6      45.2  33.9       122.2  7.3 R   -
==============  ==============  =======  ========  ====  =========  =====  ======  ======

The worst path as sign-off reports it (``timing/func/FF/hold.rpt``, clock lines left out)::

                    0.0217    0.0013    0.0966 ^ u_replica.older_word[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0000    0.0966 v input external delay
     2    3.1266    0.0098    0.0028    0.0993 v bc_in_data[3] (in)
     1    0.6354    0.0049    0.0096    0.1090 v input119/Y (BUFx2_ASAP7_75t_SL)
     1    0.5470    0.0048    0.0114    0.1204 v hold28987/Y (BUFx2_ASAP7_75t_R)
     1    0.6073    0.0065    0.0161    0.1365 v hold28988/Y (BUFx4_ASAP7_75t_R)
                    0.0259    0.0064    0.1219 ^ u_ctrl.word[3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                              0.0080    0.1299   clock uncertainty
                              0.0047    0.1346   library hold time
                                        0.0019   slack (MET)

The worst path of every other class at FF:

=======================  =============================================  ======  =====================================
Class                    Worst path                                     Slack   Limited by
=======================  =============================================  ======  =====================================
Scan shift               ``u_detect.link_data[60]`` to ``word[61]`` SI  +7.9    SI hold 8.3 against clock to Q 24.9
SRAM input, accumulator  ``write_fields[1][43]`` to bank 5 ``wd_in``    +12.4   macro hold 50.0, SRAM clock wire 34.6
SRAM input, replica      ``store_address[0]`` to ``addr_in[0]``         +14.2   macro hold 50.0
Derotator                ``u_ctrl.frequency_step[1]`` to ``increment``  +20.7   clock skew 21.4 less 11.8 of credit
SRAM input, window       ``write_data[105]`` to bank 0 ``wd_in``        +22.1   macro hold 50.0
Accumulator              ``u_accum.addend[0]`` to itself                +30.4   clock to Q 36.9
Port segments            ``res_in_data[186]`` to ``res_out_data[250]``  +32.6   40.6 ps through the feedthrough
SRAM read                bank 3 ``rd_out[44]`` to ``read_data``         +144.2  access 196.2
=======================  =============================================  ======  =====================================

In mode shift the worst setup at SS is +2,874.3 ps (the feedthrough ``res_out_data[140]`` at 5,000 ps) and
scan input to SI reads +3,757.1 ps. Hold at FF is +1.9 ps on ``u_ctrl.word[3]``, the same branch as in
func, because the minimum input delay is 0 in both modes.

What limits the register branch
-------------------------------

The branch has a fixed window per endpoint. Split for ``u_ctrl.word[37]``, the worst setup endpoint,
whose slacks are +2.3 ps at SS and +7.9 ps at FF:

=====================================================================  =======
Term                                                                   ps
=====================================================================  =======
period less the input budget (904 - 727)                               177.0
uncertainty, 27 for setup and 8 for hold                               -35.0
register setup time at SS and hold time at FF (13.2 and 4.5)           -17.7
early and late spread of the reference and capture clock paths         -50.2
offset of the capture register from the reference, mean arrival        -0.9
data path, delay at SS less delay at FF (105.6 - 42.8)                 -62.8
window, the sum of the two slacks                                      10.3
=====================================================================  =======

The clock term is the largest. Both clock paths carry the 5% derate in full, because an input delay with a
reference pin gets no reconvergence credit. At SS the reference arrives 15.5 ps after the mean of its own
early and late arrival and the capture register 15.0 ps before its own, and at FF 10.6 ps before and 9.2 ps
after. The data path is second. Its hold buffers exist only for FF and cost 2.5 times their FF delay at SS
(two RVT ``BUFx2``, 23.9 ps at FF against 59.8 ps at SS).

Across the 70 branch endpoints the window is 9.3 ps at the narrowest (``word[29]``) and 27 ps at the median.
The route stage's threshold pass stops once an endpoint meets the route margins in the layout tool's view,
so the worst setup endpoint keeps 7.9 ps of hold and the worst hold endpoint keeps 15.0 ps of setup. The
windows are not used up, only placed off centre.

The register's threshold sets its check. On these paths an SLVT register shows setup times of 12.5 to 13.9
ps at SS and hold times of 4.4 to 5.0 ps at FF, and an RVT register 14.6 to 29.6 ps and 6.6 to 7.6 ps. The
SLVT twin is the better one at both corners. Of the 20 worst setup endpoints 14 have RVT registers, and of
the 20 worst hold endpoints 6 do.

The choice of the reference register decides about 2 ps. Sign-off takes the register whose mean of early
and late arrival is nearest the mean over all registers. Forty registers lie within 0.06 ps of it, and among
them the early arrival at FF spans 96.5 to 98.4 ps and the late arrival at SS 182.2 to 183.9 ps. Sign-off's
choices sit near the pessimistic end at both corners (96.6 and 183.4 ps), and a second reading of the same
layout can land elsewhere, as ours did. This choice is a tie-break and will move from layout to layout.

Sign-off against the route stage
--------------------------------

The route stage reports::

  register branch slack:      setup   -1.4 ps, hold    5.4 ps

Per class, over the endpoints that both reports list, sign-off reads:

========================  =========  =============================  ==========================  =============
Class                     Endpoints  Route stage                    Sign-off                    Difference
========================  =========  =============================  ==========================  =============
Register branch, hold FF  20         +5.4 to +7.5                   +1.9 to +4.8                -2.4 to -3.8
Register branch, setup    worst      -1.4                           +2.3                        +3.7
Port segments, setup SS   20         -15.4 to -7.8                  +11.3 to +25.8              +24.0 to +33.7
Register paths, setup SS  10         +13.8 to +25.5                 +22.3 to +35.4              +3.3 to +15.1
========================  =========  =============================  ==========================  =============

On the hold of ``word[3]`` the 3.4 ps split into three parts. The reference's early arrival is 98.9 ps in the
route stage and 96.6 ps in sign-off (-2.3 ps), the capture clock 120.9 against 121.9 ps (-1.0 ps), and the
data path 40.1 against 39.9 ps (-0.2 ps). The reference term is the tie-break above, and the clock term is
wire. Sign-off's extraction counts coupling capacitance (427,379 coupling capacitors) and sets the via
resistance per cut layer, and the route stage's extraction for timing leaves coupling out.

On the feedthroughs the route stage counts the input delay from the reference's late arrival (188.2 ps) and
the output delay from a clock arrival of 153.7 ps, which costs 34.5 ps that sign-off does not charge, since it
counts both from the same arrival. Sign-off in turn reads 5 to 8 ps more delay through the feedthrough
(96.2 against 90.9 ps on ``res_out_data[102]``). The route stage's pin-to-pin figure (90.9 ps of 110) is the
one to read there.

The branch's setup offset is not split, because the route report gives the branch's setup only as the
line above. The register paths' offset varies from endpoint to endpoint and is not split either.

Next steps
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Step
     - Expected effect
     - Cost
     - Status
   * - Register branch
     - Route margins from -1.5 / 5 ps to +0.5 / 6.5 ps (``BRANCH_SETUP_MARGIN`` and
       ``BRANCH_HOLD_MARGIN`` in the ``Makefile``, read by ``slice_route_timing.tcl``)
     - Setup about +4 ps and hold about +3 ps in sign-off on a layout like slice-s9, at least +3.2 and
       +2.7 ps with the offsets of slice-s6a and slice-s9
     - About 19 of the 70 branches restepped, one route stage, final and sign-off run
     - Try now
   * - Register branch
     - Every branch register to its SLVT twin before the threshold pass (``slice_port_branch.tcl``)
     - Setup +1 to +16 ps on the RVT registers and hold about +2.5 ps, so the narrowest windows widen
       by 4 to 9 ps
     - Leakage of the swapped registers, no placement change
     - Justified, with the margins or after them
   * - Register branch
     - Hold delay from SLVT buffers instead of RVT pairs (``slice_port_branch.tcl``,
       ``BRANCH_HOLD_BUFFER``)
     - Window about +5 ps on a branch with 24 ps of hold buffer at FF (ratio 2.5 against 2.24 for an
       SLVT buffer)
     - One more buffer per branch, legalization and rerouting of the touched nets
     - Not yet
   * - Register branch
     - Time the branch against the near-mean registers with the earliest FF and the latest SS arrival
       (``slice_budgets.tcl``)
     - Removes up to 1.8 ps (FF) and 1.7 ps (SS) of offset that now sits in the margins
     - Script work in the route stage, a slower branch pass
     - Not yet
   * - Port segments
     - None
     - -
     - -
     - Not needed
   * - Lanes, power and derotator
     - None, or SLVT on the carry chains if a later layout loses this margin
     - -
     - Leakage
     - Not needed
   * - SRAM, accumulator and scan
     - None
     - -
     - -
     - Not needed

The cause is clear on the branch. Its windows are 9.3 ps or wider, the margins place them off centre, and
the margins need no script change. In the route stage's view the narrowest window should be about 9 ps
(sign-off's 9.3 ps less 0.3 ps of offset), more than the 7 ps that the new margins ask, so no hold buffer is
expected. The SLVT registers are supported by the checks read on these paths, but they move neither
``word[37]`` nor ``word[3]``, which are SLVT already. The SLVT buffer ratio rests on one buffer of run
slice-r12, and the reference tie-break was measured on this layout only, so those two wait. The 5% derate
and the budgets of 727 and 0 ps come from the constraints and the specification and are not the flow's to
change.

Not checked
-----------

- The branch's setup per endpoint in the route stage, so the +3.7 ps offset is not split.
- Offsets for the SRAM, accumulator and scan classes, which the route report does not list.
- TT and the other side of each corner beyond the worst figures (hold +22.4 ps at SS, setup +26.6 ps and
  hold +11.7 ps at TT).
- The route stage's fast corner skips the A to Y arcs of four RVT XOR and XNOR cells. No branch path passes
  through them, and this was not followed further.
