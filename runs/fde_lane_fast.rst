Fast grade, release 1.2
=======================

The fast lane is the gated RTL with ``fast/rtl.patch``, built from synthesis with release 1.1's floorplan, placement and routing scripts in ``build/fde_lane_fast``, and timed at 800 ps from placement on. The fast top is built the same way in ``build/minke_fde_fast`` on the fast lane's views. Figures are sign-off's, func mode, setup at SS and hold at FF, unless marked (flow). Three lane runs and four top runs decided something.

Lane run 1: SLVT share and starting utilization
-----------------------------------------------

The first lane was synthesized exactly as release 1.1's (888.9 ps constraints, high effort), 16,942 cells against 16,765, and laid out with SLVT offered to every repair and the 800 ps constraints from the floorplan on. Placement read +16.5 ps with ideal clocks, global route +24.1 ps (flow). Sign-off passed every timing check, at +37.3 ps of setup and +17.2 ps of hold, 45.58 mW over the frame. Two of the project's own targets failed::

   FAIL utilization: 54.58% of 7887.2 um2, target 54.0 within 0.5 points
   slvt: 5425 of 19619 cells SLVT, 27.7% (at most 25%)

The synthesized cells filled 54.13% of the core. The floorplan's own repair, which runs before placement with ideal clocks and no wires, sized them up against 800 ps and added 0.45 points before the first placement, where the check reads the starting utilization. The same repair, and every one after it, swapped cells to SLVT on paths that were short at that moment. Of the 5,425 SLVT cells, 1,574 were already in place at the first placement, and most of them lay on paths with slack to spare once the lane was routed.

Fixes, both in ``flow/fde_lane_fast``:

- The floorplan stage reads the synthesis constraints, as release 1.1's does, and its closing hook reads the 800 ps constraints in their place, so placement and every later stage work at 800 ps.
- A Vt recovery step after global route puts each SLVT cell back to its LVT twin, most slack first, where the setup slack through it and the worst slack of the lane stay above 25 ps in the flow's estimate. Clock tree cells are left alone. The twins have the same footprint and pins, so no wire moves.

Lane run 2: synthesis without the ECO margin
--------------------------------------------

The plan reads that the fast lane needs no synthesis margin on the ECO's stages, since the ECO's logic is already in its RTL. Synthesis without that margin gave a larger netlist, 17,199 cells and 4,100.2 um^2 against 16,942 and 4,075.4 um^2, and 54.44% at the floorplan, 54.46% at the first placement, 0.04 points from the ceiling. The Vt recovery put 4,173 of 5,732 SLVT cells back (SLVT 8.1%), and sign-off's slack check read +28.8 ps of setup and +15.1 ps of hold. The margin stays, so the fast lane's synthesis is release 1.1's to the letter.

Lane run 3: release 1.1's synthesis, both fixes
-----------------------------------------------

::

   Lane outline 106.704 x 75.600 um, aspect 1.4114, core margin 0.432 x 0.540 um, starting utilization 54.13%
   Vt recovery: 2932 of 4488 SLVT cells back to LVT, SLVT 1556 of 19593 cells (7.9%) from 4488 (22.9%), worst setup 25.0 ps from 27.2 ps
   PASS utilization: 54.15% of 7887.2 um2, target 54.0 within 0.5 points
   SIGNOFF PASS fde_lane_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==============  ==========  ==========  ==========
Figure                      1.1 (888.9 ps)  Run 1       Run 2       Run 3
==========================  ==============  ==========  ==========  ==========
Synthesized cells           16,765          16,942      17,199      16,942
Starting utilization        53.92%          54.58%      54.46%      54.15%
Setup, func, SS (ps)        +9.9            +37.3       +28.8       +27.3
Hold, func, FF (ps)         +9.4            +17.2       +15.1       +16.9
SLVT share                  0%              27.7%       8.1%        7.9%
Power over the frame (mW)   42.42           45.58       n/a         45.35
==========================  ==============  ==========  ==========  ==========

The worst setup path of run 3 is in the reciprocal's output multiply (``u_equalizer.u_reciprocal.reciprocal_17[2]`` to ``u_equalizer.out_i_low_18[22]``), and the worst hold path runs from ``cef_4`` into ``rx_data_3[1]`` across two gated branches. The lane's mean register clock arrival is 284.4 ps at SS, against release 1.1's 247.5 ps, and the top's tree is balanced to it through the lane's views. Run 2's sign-off was run for slack alone, so its power and the other checks were not read.

Top: the decision ports
-----------------------

A first top was placed and routed globally on release 1.1's lane views, to see the top's own paths at 800 ps before the fast lane existed. At global route its worst paths were the ``dec_data`` port registers, at +4.4 ps of setup (flow) with five hold buffers each::

   480.00  844.25 v input external delay
    32.88  882.83 v hold24463/Y (BUFx2_ASAP7_75t_R)
    ...
    43.93 1090.52 v input50/Y (BUFx4_ASAP7_75t_R)
  1144.45 ^ u_bin_dist.dec_data_q[50]$_DFF_P_/CLK     (behind u_gate_dec)
             4.44   slack (MET)

The ``dec_data`` registers sit behind the port register gate. Their clock arrives 20 ps before the mean register arrival at SS and 52 ps after it at FF, so the path needs about 64 ps of delay at FF for hold, and the buffers that give it cost 2.5 times as much at SS. The flow's repair aims at 15 ps of hold with 10 ps more uncertainty on port registers, and it left the paths with 26.6 ps, 11.6 ps past its aim at FF and about 28 ps of setup at SS.

The fast top's global route therefore ends with a take-back step (``flow/minke_fde_fast/hold_takeback.tcl``). In the logic between each received or decision port and its registers it removes a hold buffer where the paths through it have under 40 ps of setup and keep at least 10 ps of hold in the flow's constraints without it, which is 20 ps at sign-off's uncertainty. It takes one buffer from a port's logic a round, on fresh timing, until none qualifies.

Top run 1, on lane run 1, removed 11 buffers, all on ``dec_data`` and ``rx_first``, and failed sign-off on one path::

   fail setup/func/SS: -0.002036 ns (at least 0), dec_valid to u_bin_dist.dec_valid_q$_DFF_P_/D; 1 of 3701 endpoints miss

Three of the path's five hold buffers stand after an AND gate (the valid's reset term), and the first version of the step followed a port through buffers only. It now follows the port's logic up to its registers.

Top run 2: the noise estimator
------------------------------

Rebuilt on lane run 3 with the step's wider reach, the top removed 84 hold buffers, ``dec_valid``'s among them, and its port paths passed. Seven endpoints inside the noise estimator then missed, by up to 17.8 ps (``u_nvar_est.est_inv_pow[2]`` to ``product_low[13]``). The state update multiplies the block's mean by INV_POW a byte at a time in one cycle, and the 16 x 8 multiplies need more than 800 ps at SS less what the repair gained in that build. The fast RTL now takes INV_POW a nibble at a time in that stage and adds the four products in the stage after, where one add stood before. The sum is the same bit for bit, including the rounding of the low byte's product, the stage count is unchanged, and the locked testbench, coverage and mutants pass on it.

Top run 3: the take-back's hold aim
-----------------------------------

With the restructured estimator on lane run 3 the top removed 64 hold buffers in two rounds and passed every sign-off check, but at +2.6 ps of setup, again on the decision ports (``dec_data[17]`` to ``dec_data_q[17]``, six hold buffers). Sign-off read +27.3 ps of hold on that path at FF, and the smallest of its buffers costs 11.6 ps at FF and 28 ps at SS. The step had kept them because each would have left the paths under its aim, then 10 ps in the flow's constraints. An aim of 5 ps removed 100 buffers and left the worst decision path at +3.6 ps, for the same reason one buffer further on.

Top run 4: an aim of 0 ps
-------------------------

The aim is now 0 ps in the flow's constraints, which is 10 ps at sign-off's uncertainty. The step removed 118 hold buffers in two rounds, 1,555 ps of early delay in all::

   Hold take-back round 1: hold22980 on dec_data[21], setup 3.9 ps, hold 23.8 ps, early delay 13.1 ps
   ...
   Hold take-back: 118 hold buffers removed on 181 ports, 1555.2 ps of early delay, in 2 rounds
   SIGNOFF PASS minke_fde_fast: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ===================  ===============  ==================  ===============
Figure                          1.1 (888.9 ps)       Run 2            Run 3               Run 4
==============================  ===================  ===============  ==================  ===============
Hold buffers taken back         none                 84               64                  118
Setup, func, SS (ps)            +63.1                -17.8            +2.6                +16.1
Hold, func, FF (ps)             +13.2                +12.6            +14.3               +14.3
Worst setup path                noise estimator      ``u_nvar_est``   ``dec_data[17]``    ``dec_valid``
Power over the frame (mW)       196.03               n/a              208.73              208.72
==============================  ===================  ===============  ==================  ===============

The worst setup path is now ``dec_valid`` into the enable of the decision registers' clock gate (``u_bin_dist.u_gate_dec``), the path that the plan's review found at -1.7 ps, and the worst decision data path has +24 ps. The worst hold path is inside the register file. Flat timing across both levels reads +9.4 ps of setup at SS on the same ``dec_valid`` path, since the mean register arrival that the port budgets count from moves with the lanes' real trees, and +14.3 ps of hold at FF on ``dec_data[32]``. SLVT is 13.5% of the top's cells and 7.9% of the lane's.

SRAM stages
-----------

``make sram-timing-fast`` on both final databases, with the flow's extracted parasitics (ps): the SRAM's clock arrival and the mean register arrival at SS, the read stage's setup at SS, the input hold at FF and the gate enable's setup at SS and FF.

============================  =======  =======  =======  =======  =======  =======
SRAM                          clock    mean     read SS  hold FF  gate SS  gate FF
============================  =======  =======  =======  =======  =======  =======
``g_estimate[0]``             318.6    321.2    257.3    20.5     227.4    133.8
``g_estimate[1]``             322.3    321.2    258.7    29.4     214.3    140.1
``g_received[0]``             317.6    321.2    316.9    25.4     223.0    161.8
``g_received[1]``             319.1    321.2    314.8    22.7     135.4    135.2
``g_received[2]``             323.1    321.2    299.7    26.8     240.5    122.5
``u_cef_ram``                 399.5    417.9    102.9    41.0     170.3    121.5
``u_gi_ram``                  405.9    417.9    28.6     16.4     85.2     164.8
============================  =======  =======  =======  =======  =======  =======

The guard-interval read stage, which release 1.1's slack put at -17.6 ps at 800 ps, keeps +28.6 ps with the SLVT cells of the repair, so its gate was not clocked earlier. These figures rest on the typical-only SRAM views and are estimates.

Not run or not checked
----------------------

Lane run 2 was signed off for slack only. The top's runs on release 1.1's lane views went to global route only. No run swept a setting: each change above followed from the paths and counts shown.
