Gated lane and top, release 1.1
===============================

The gated lane is the ECO'd RTL with a clock gate in each SRAM wrapper, built from synthesis with release 1.0's floorplan, placement and routing scripts in ``build/fde_lane_gated``. The top is built the same way in ``build/minke_fde_gated`` on the gated lane's views. Three lane runs decided something.

Run 1: the outline moved
------------------------

The first lane run searched its outline from the cell area, as release 1.0's first synthesis did. The gated netlist carries the ECO's floor and clamp logic, which release 1.0 took in by a layout ECO, and five gates, so its cells came to 2,554.6 um^2 against the frozen lane's 2,540.9. No outline of the 106.704 x 75.6 um core lay within half a point of 54%, and the search stepped to 108.0 x 77.76 um. Sign-off's frozen check failed on it::

   fail outline: 2 changes: core (was 0.432 0.54 106.272 75.06, is 0.432 1.35 107.568 76.41), die (was 0.0 0.0 106.704 75.6, is 0.0 0.0 108.0 77.76)
   fail pins: 140 changes: cfg_eq_en (was M5 65.664 0.0 65.688 0.192, is M5 67.008 0.0 67.032 0.192) ...

The block must drop into release 1.0's place, so the gated lane's settings now give the frozen outline (``LANE_OUTLINE``) and the search is skipped. On that core the starting utilization is 54.65% at the floorplan and 54.98% at the first placement, which the floorplan check reads, against 54% within half a point. This is listed as open.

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

In run 3 no ``ref_data`` path is among the five worst hold paths at FF, which end at +15.0 ps. The worst is a scan path inside the reciprocal at +13.7 ps. Run 3 gave SIGNOFF PASS.

SRAM stages
-----------

``make sram-timing-gated`` reads each SRAM's clock arrival, its read stage at SS, the hold at its inputs at FF and the setup of its gate's enable, on the final database with the flow's extracted parasitics. The same script on release 1.0's ECO'd databases gives the columns before. All times are in ps and rest on the typical-only SRAM views, so they are estimates.

==============================  =========  =========  =========  =========  =========  ==========
SRAM                            Clock      Mean       Read SS    Read SS    Hold FF    Hold FF
                                1.1        1.1        1.0        1.1        1.0        1.1
==============================  =========  =========  =========  =========  =========  ==========
lane ``g_estimate[0]``          281.7      284.5      +378.5     +369.3     +21.1      +18.1
lane ``g_estimate[1]``          277.8      284.5      +374.8     +367.1     +22.4      +23.0
lane ``g_received[0]``          277.1      284.5      +423.8     +415.5     +30.4      +37.1
lane ``g_received[1]``          276.8      284.5      +424.6     +414.7     +38.2      +33.0
lane ``g_received[2]``          284.6      284.5      +404.2     +381.3     +28.4      +32.9
top ``u_cef_ram``               387.2      381.3      +176.6     +179.4     +49.5      +53.3
top ``u_gi_ram``                380.2      381.3      +69.1      +75.0      +53.1      +58.0
==============================  =========  =========  =========  =========  =========  ==========

The tree builder balanced every lane SRAM to within 8 ps of the registers' mean, behind its gate and leaf buffer, and the top's hooks put the reference SRAMs within 6 ps of theirs. The lane's read stages lost 7 to 23 ps. The lane was placed again from synthesis, and its SRAMs are now clocked through a gate and a BUFx6f, whose edge at the pin is slower than the tree's own leaf, so the macros' clock-to-output is longer. Every read stage keeps more than 360 ps, against the 316 ps of SRAM clock-to-output already counted in the plan's budget. The lane's input hold moved by -5.2 to +6.7 ps and stays above the repair's 15 ps aim. The top's stages all gained.

The gate enables meet setup at the gates' own clock with +229 to +335 ps in the lane and +126 and +167 ps at the top, and hold with at least +131 ps, so no enable had to come from the stage before.

Top
---

The gated top signed off at its first whole run on the lane of run 3 (SIGNOFF PASS, setup +15.6 ps at SS, hold +13.5 ps at FF, 196.12 mW over the frame). Its setup margin is 47 ps below release 1.0's +62.9 ps. The worst path is ``dec_data[35]`` into ``u_bin_dist.dec_data_q[35]``, which is clocked behind the decision port's gate 49 ps before the reference register at SS and carries eight hold buffers (about 250 ps at SS). At global route the top's repair found 360 endpoints that missed hold, most of them input port registers (worst ``rx_valid_q``, -25.4 ps), against 149 at release 1.0, and inserted 931 hold buffers against 242. The top has 1,729 hold buffers in all, against 1,091.

What changed under the top is measured, but the cause of the extra hold misses is not isolated. The gated lane's own insertion delay is 20.6 ps longer at SS and 11.3 ps at FF (251.7 and 137.6 ps), because its tree now balances the gated SRAM clocks. The top's tree balances its registers to the lanes' register arrival, and its mean register arrival rose from 356.6 to 371.5 ps at SS and from 189.3 to 208.4 ps at FF. The margin that is left is positive at every corner and mode, and flat timing across both levels reads +10.7 ps of setup at SS and +12.3 ps of hold at FF.
