Gated lane and top, release 1.1
===============================

The gated lane is the ECO'd RTL with a clock gate in each SRAM wrapper, built from synthesis with release 1.0's floorplan, placement and routing scripts in ``build/fde_lane_gated``. The top is built the same way in ``build/minke_fde_gated`` on the gated lane's views. Five lane runs decided something.

Run 1: the outline moved
------------------------

The first lane run searched its outline from the cell area, as release 1.0's first synthesis did. The gated netlist carries the ECO's floor and clamp logic, which release 1.0 took in by a layout ECO, and five gates, so its cells came to 2,554.6 um^2 against the frozen lane's 2,540.9. No outline of the 106.704 x 75.6 um core lay within half a point of 54%, and the search stepped to 108.0 x 77.76 um. Sign-off's frozen check failed on it::

   fail outline: 2 changes: core (was 0.432 0.54 106.272 75.06, is 0.432 1.35 107.568 76.41), die (was 0.0 0.0 106.704 75.6, is 0.0 0.0 108.0 77.76)
   fail pins: 140 changes: cfg_eq_en (was M5 65.664 0.0 65.688 0.192, is M5 67.008 0.0 67.032 0.192) ...

The block must drop into release 1.0's place, so the gated lane's settings now give the frozen outline (``LANE_OUTLINE``) and the search is skipped. On that core the starting utilization is 54.65% at the floorplan and 54.98% at the first placement, which the floorplan check reads, against 54% within half a point. Runs 4 and 5 settle it.

Run 2: hold at an input port
----------------------------

On the frozen outline the lane signed off with setup +11.9 ps at SS and hold +7.1 ps at FF (record aside, whose rows did not exist yet). The worst hold path was the one that release 1.0 left at +3.6 ps::

   Startpoint: ref_data[22] (input port clocked by clk)
   Endpoint: ref_4[22]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     0.1313 ^ u_equalizer.u_reciprocal.mantissa_13[8]$_DFF_P_/CLK     (reference pin at the mean arrival)
     0.1719 v ref_4[22]$_DFF_P_/D                                      data arrival
     0.1583 ^ ref_4[22]$_DFF_P_/CLK, behind u_gate_4.u_icg             capture clock
     0.0071   slack (MET)

The input's hold counts from the mean register arrival with no delay outside the lane, and the registers that capture ``ref_data`` sit behind the gate of cycle 4, whose branch arrives 27 ps after the mean at FF. The tree builder balances gated branches only coarsely, so every such path starts 27 ps behind. Hold repair aims at 15 ps on the estimate, and in the rounds where its buffers cost setup elsewhere it takes the whole round back, so these endpoints came out of routing with a few picoseconds.

Run 3: hold margin at input ports
---------------------------------

The gated lane's repair after the tree now gives the registers that capture an input port within four gates 10 ps more hold uncertainty (``LANE_PORT_HOLD_MARGIN``), in the flow's constraints only, as the top has done since release 1.0. The hook found 90 such registers. Sign-off reads the committed constraints.

==========================  ==========  ==============  ===============
Figure                      1.0 ECO'd   Run 2           Run 3
==========================  ==========  ==============  ===============
Setup, func, SS (ps)        +14.0       +11.9           +17.0
Hold, func, FF (ps)         +12.0       +7.1            +13.7
Worst hold path             internal    ``ref_data``    internal scan
Cell area (um^2)            2,771.3     2,784.0         2,798.7
Power over the frame (mW)   47.85       42.40           42.46
==========================  ==========  ==============  ===============

In run 3 no ``ref_data`` path is among the five worst hold paths at FF, which end at +15.0 ps. The worst is a scan path inside the reciprocal at +13.7 ps. Run 3 gave SIGNOFF PASS, but its floorplan check still failed on the starting utilization.

Run 4: synthesis at high effort
-------------------------------

Release 1.0's lane met 54% within half a point at 54.50%, with no room left, and the gated netlist adds the ECO's logic and five gates to it. The starting utilization counts the synthesized cells, so the gated lane is now synthesized at high effort (``FDE_LANE_SYNTH_MORE_EFFORT``), which also builds at medium and keeps the better result. Release 1.0's lane stays at medium, and its netlist is unchanged byte for byte. The ECO's 250 ps of synthesis margin on its own stages was also tried at 0 ps, in a scratch run outside the build, and gave a larger netlist (4,153.9 um^2 at medium, 4,108.8 at high, by the synthesis estimate with the macros), so it stays as it is.

==========================  ==============  ==============
Synthesis                   Run 3 (medium)  Run 4 (high)
==========================  ==============  ==============
Cells                       17,740          16,765
Area with macros (um^2)     4,140.7         4,057.5
Clock estimate              met by 4 ps     met by 3 ps
Starting utilization        54.98%          53.92%
==========================  ==============  ==============

The floorplan check passes all 17 of its checks. Sign-off gave +5.2 ps of setup at SS, on the conj(H') Y stage (``u_update.rx_10[15]`` to ``u_equalizer.coefficient_r_low_11[18]``), and +7.8 ps of hold at FF, on a scan path between two gated branches (``u_update.rx_10[12]`` to ``u_update.rx_9[12]/SI``, whose clocks arrive 127 and 154 ps after the edge). Both are under release 1.0's margins. The repair stops once it has its margins of 5 ps of setup and 15 ps of hold on the estimate, and routing took the rest.

Run 5: repair margins
---------------------

The gated lane's repair now aims at 15 ps of setup and 20 ps of hold, and holds no setup back on the ECO's stages, whose logic is already in the gated RTL (``LANE_ECO_SETUP_MARGIN`` at 0, against 180 ps in release 1.0). Placement is that of run 4.

==========================  ==========  ==============  ===============  ===============
Figure                      1.0 ECO'd   Run 3           Run 4            Run 5
==========================  ==========  ==============  ===============  ===============
Starting utilization        54.50%      54.98%          53.92%           53.92%
Setup, func, SS (ps)        +14.0       +17.0           +5.2             +9.9
Hold, func, FF (ps)         +12.0       +13.7           +7.8             +9.4
Worst ``ref_data`` hold     +12.0       over +15.0      not read         +29.5
Cell area (um^2)            2,771.3     2,798.7         2,713.6          2,750.0
Power over the frame (mW)   47.85       42.46           42.21            42.42
==========================  ==========  ==============  ===============  ===============

Run 5's worst setup path is release 1.0's own worst, from ``rst_n`` to the enable of ``u_update.u_gate_5``::

   0.4889    0.7698 v input external delay        (from the mean register arrival, 0.2809)
   0.0237    0.7984 v input96/Y (BUFx12f_ASAP7_75t_L)
   0.0202    0.8186 ^ rebuffer1291/Y (INVx8_ASAP7_75t_L)
   0.0166    0.8352 v rebuffer1290/Y (INVx8_ASAP7_75t_L)
   0.0210    0.8562 ^ _19807_/Y (NAND2x2_ASAP7_75t_L)
   0.0225    0.8788 ^ rebuffer1345/Y (BUFx12f_ASAP7_75t_L)
             0.9873 ^ u_update.u_gate_5.u_icg/CLK
  -0.0647    0.8956   library setup time
             0.0099   slack (MET)

Every clock gate of the RTL enables its registers with the reset ORed in, so the lane's ``rst_n`` port reaches each gate's enable through a gate or two. The port's delay counts from the mean register arrival, and the gate's clock leads it by 182.5 ps here against 180.0 ps in release 1.0, so the gated tree costs this path 2.5 ps. The rest is the port net's buffering, which repair drew with one more pair of inverters than at release 1.0 (116 ps from the port to the enable, against 111 ps), and which its higher margin could not shorten further. The worst hold path is the scan path of run 4, left at +9.4 ps after repair had it at 20 ps on the estimate, so the estimate reads the skew between those two gated branches about 10 ps short of the extracted figure. Both margins stay positive, and the ``ref_data`` inputs, which release 1.0 left at +3.6 ps before its ECO and +12.0 ps after it, hold +29.5 ps at FF. Run 5 gave every sign-off check but the record, whose figures it then wrote.

SRAM stages
-----------

``make sram-timing-gated`` reads each SRAM's clock arrival, its read stage at SS, the hold at its inputs at FF and the setup of its gate's enable, on the final database with the flow's extracted parasitics. The same script on release 1.0's ECO'd databases gives the columns before. All times are in ps and rest on the typical-only SRAM views, so they are estimates.

==============================  =========  =========  =========  =========  =========  ==========
SRAM                            Clock      Mean       Read SS    Read SS    Hold FF    Hold FF
                                1.1        1.1        1.0        1.1        1.0        1.1
==============================  =========  =========  =========  =========  =========  ==========
lane ``g_estimate[0]``          280.1      280.3      +378.5     +372.6     +21.1      +21.9
lane ``g_estimate[1]``          278.7      280.3      +374.8     +373.5     +22.4      +24.8
lane ``g_received[0]``          280.1      280.3      +423.8     +393.5     +30.4      +30.4
lane ``g_received[1]``          276.7      280.3      +424.6     +396.0     +38.2      +29.3
lane ``g_received[2]``          289.1      280.3      +404.2     +371.2     +28.4      +24.2
top ``u_cef_ram``               435.6      408.4      +176.6     +171.7     +49.5      +51.3
top ``u_gi_ram``                429.1      408.4      +69.1      +67.1      +53.1      +52.5
==============================  =========  =========  =========  =========  =========  ==========

These are the figures of run 5 and of the top built on it. The tree builder balanced every lane SRAM to within 9 ps of the registers' mean, behind its gate and leaf buffer. The top's hooks put the reference SRAMs 21 and 27 ps after the mean of the top's registers, beside the register leaves that they join. The lane's read stages lost 1 to 33 ps. The lane was placed again from synthesis, and its SRAMs are now clocked through a gate and a BUFx6f, whose edge at the pin is slower than the tree's own leaf, so the macros' clock-to-output is longer. Every read stage keeps more than 370 ps, against the 316 ps of SRAM clock-to-output already counted in the plan's budget. The lane's input hold moved by -8.9 to +2.4 ps and stays above 20 ps. The top's read stages lost 2 and 5 ps, since their clock now comes later, and their input hold moved by less than 2 ps.

The gate enables meet setup at the gates' own clock with +124 to +346 ps in the lane and +120 and +152 ps at the top, and hold with at least +134 ps, so no enable had to come from the stage before.

Top
---

The gated top first signed off on the lane of run 3 (SIGNOFF PASS, setup +15.6 ps at SS, hold +13.5 ps at FF, 196.12 mW over the frame), 47 ps of setup below release 1.0's +62.9 ps. The worst path was ``dec_data[35]`` into ``u_bin_dist.dec_data_q[35]``, with eight hold buffers (about 250 ps at SS) and +76.6 ps of hold at FF, against +31.6 ps at release 1.0. The margin went to hold repair at global route. There the setup repair first resized 1,870 cells, 682 of them to a faster Vt, and the port paths that the tree's repair had brought to the hold margin sped up with them, so 360 endpoints missed hold again, most of them input port registers (worst ``rx_valid_q``, -25.4 ps), against 149 at release 1.0. Hold repair then inserted 931 buffers, against 242, and on the ``dec_data`` paths it overshot its aim by about 50 ps at FF. The gated lane's deeper tree also moved the top's registers later, by 15 ps at SS and 19 ps at FF, which input port hold has to cover.

The top was built again on the lane of run 5. Its synthesis ran again too, since the synthesis script changed, and gave 5,911 cells against 5,837. Global route now found 172 hold misses and inserted 344 buffers, 1,320 hold buffers in all against 1,729, and the top signed off at release 1.0's margins:

==============================  ============  ==============  ==============
Figure                          1.0 ECO'd     1.1, lane 3     1.1, lane 5
==============================  ============  ==============  ==============
Setup, func, SS (ps)            +62.9         +15.6           +63.1
Hold, func, FF (ps)             +14.1         +13.5           +13.2
``dec_data[35]`` setup (ps)     +129.3        +15.6           +102.5
``dec_data[35]`` hold (ps)      +31.6         +76.6           +44.7
Hold buffers                    1,091         1,729           1,320
Power over the frame (mW)       221.5         196.12          196.03
==============================  ============  ==============  ==============

The worst setup path is now inside the noise estimator (``u_nvar_est.est_inv_pow[3]`` to ``product_low[15]``). The worst hold path, from ``u_nvar_est.mean[1]`` to ``u_nvar_est.inst[0]``, was repaired to the 15 ps aim on the estimate, and extraction left it at +13.2 ps, where release 1.0's worst was left at +14.1 ps by the same repair. The hold buffers that overshoot on the port paths are not removed by any step of the flow, so the top's setup margin rests on how global route's repair falls, and it moved by 47 ps between two builds of the same design.
