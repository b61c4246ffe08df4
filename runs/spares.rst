Spare cells, release 1.3
========================

The spares levels are release 1.2's flow with the spare insertion (``flow/spares/insert.tcl``) at the start of the placement repair stage, in ``build/fde_lane_spares`` and ``build/minke_fde_spares``. The lane is synthesized exactly as release 1.2's, and the top on the spares lane's views. Figures are sign-off's, func mode, setup at SS and hold at FF, unless marked (flow), and the reach is the spare check's (``scripts/check_spares.py``) on the final DEF. Two lane runs and eight top runs decided something.

Lane run 1: placed cells alone
------------------------------

The first insertion counted only the placed cells at global placement, with a reach aim of 22 um, and put 12 clusters of 21 cells into the lane (252 cells). Sign-off passed every check but the record's, at +27.1 ps of setup and +13.6 ps of hold. The reach on the final lane was 31.9 um::

   (31.9 um) sram_clock_buffer1540 at (10.2, 74.1) um
   (31.6 um) g_received[0].u_sram.u_gate.u_icg at (10.2, 73.8) um
   (24.4 um) u_update.estimate_5[26] at (26.9, 32.0) um, and every other cell within 24.4 um

The two cells beyond 30 um are the leaf buffer that the clock tree hook puts beside an SRAM's clock pin and the SRAM's own clock gate. Neither stood there at global placement. Every other cell lay within 2.4 um of the aim. The insertion now counts each connected signal pin of a macro as a placed cell too, since the tree's leaf buffers and the SRAM inputs' hold buffers come later and stand at those pins.

Lane run 2: macro pins counted
------------------------------

::

   Spares: 17730 placed cells, 375 macro pins, 0 channel and 0 fence bins in 1270 bins of 2 um, 44 more cells on a macro or blockage
   Spares: grid phase (22.0, 0.0) um, 9 grid sites, 5 moved off a macro or blockage, 9 kept, 5 added, 1 redundant, 13 clusters
   Reach: 25.11 um (limit 30 um), worst cell u_update.square_r_8[16]$_DFF_P_ at (42.90, 0.68) um, nearest complete cluster 04
   SIGNOFF PASS fde_lane_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  =======================  ===============================
Figure                     1.2 (``fde_lane_fast``)  1.3, run 2
=========================  =======================  ===============================
Spare cells, clusters      none                     273, 13
Starting utilization       54.15%                   54.15% (54.65% with the spares)
Setup, func, SS (ps)       +27.3                    +29.5
Hold, func, FF (ps)        +16.9                    +17.3
Cell area (um^2)           2,775.7                  2,801.8
Wire length (um)           94,547                   94,811
SLVT share                 7.9%                     10.0%
Drop VDD, VSS              0.188%, 0.170%           0.191%, 0.212%
Power over the frame (mW)  45.34                    45.35
=========================  =======================  ===============================

The spares cost the lane 26 um^2 of cell area (their own 39 um^2, less what the repair did not add), 264 um of wire and 9 uW. The worst setup path moved from the reciprocal's output multiply to the coefficient stage (``u_equalizer.coefficient_r_high_11[1]`` to ``coefficient_r_12[28]``), and the worst hold path from ``cef_4`` into ``rx_data_3[1]`` to ``u_update.ref_6[14]`` into ``ref_7[14]``. Nothing in either is near a cluster. The floorplan check reads 54.15% at the first placement, before the spares, as in release 1.2.

Top run 1: placed cells alone
-----------------------------

The first top counted the placed cells at global placement with the lane's aim and settings, 26 clusters of 21 cells. The reach on the final top was 94.5 um, and 255 cells lay beyond 30 um, almost all buffers that repair added after the spares (``load_slew``, ``rebuffer``, ``max_length``) along the south margin, the channels and the east margin, where global placement had left no cell::

   (94.5 um) rebuffer16290 at (226.6, 3.1) um
   (68.8 um) input265 at (173.6, 0.1) um
   (57.5 um) rebuffer16502 at (233.1, 167.5) um
   (47.9 um) max_length15255 at (135.7, 142.7) um

The top's strips and channels are narrower than the grid's pitch, so most grid sites fall on a lane. A plan without a grid, from the cells alone, needed fewer sites there, and the insertion now keeps whichever plan needs fewest.

Top run 2: channels, and smaller clusters
-----------------------------------------

Every free bin of a strip narrower than 16 um between macros, blockages and the core's edge now counts as a placed cell, with the macro pins, and the top's aim is 24 um (18 um in the register file, distribution and collection fences). That took 40 clusters. At 21 cells each that would be 6% of the top's cells, so the top's clusters hold one gate of each two-input and AOI or OAI type and two flops, 14 cells. The reach was 39.7 um, on a buffer tree that repair spread over the register file's fence, where the north strip's upper rows had no cell at global placement::

   (39.6 um) load_slew19089 at (98.1, 195.9) um
   (34.0 um) load_slew19092 at (70.6, 193.2) um

Top run 3: the register file's fence
------------------------------------

Every free bin of the register file's fence now counts too, which took 45 clusters and a reach of 26.5 um. Sign-off then failed on setup::

   fail setup/func/SS: -0.020044 ns (at least 0), u_nvar_est.product[1][2]$_DFF_P_/QN to u_nvar_est.inst[10]$_DFF_P_/D; 4 of 3773 endpoints miss, by 0.04491 ns in all
   pass hold/func/FF: 0.002248 ns (at least 0), dec_data[62] to u_bin_dist.dec_data_q[62]$_DFF_P_/D

The path is the noise estimator's sum of its four nibble products, 20 cells of logic with short wires and no SLVT cell. The flow's repair at global route ended at -68.7 ps on paths from ``scan_en`` to the clock gates' and flops' scan enables, which the flow's constraints time in ``func`` because they leave ``scan_en`` free for hold repair, and which sign-off times in ``shift`` alone. The layout tool's setup repair goes by the worst end and stopped there::

   final | 0 | 2267 | 0 | 0 | 104 | +0.0% | -68.741 | -30433.8 | 1321 | u_collect.u_gate_data.u_icg/SE
   [INFO RSZ-9945] The repair goes by the worst end, so some of the 1605 ends that miss may be within reach.

In release 1.2 the flow's worst end missed by 3.8 ps, the ``scan_en`` paths met, and the repair went on to the others. We did not find what slows the ``scan_en`` paths of the spares top.

Top run 4: a setup margin of 25 ps
----------------------------------

A repair margin of 25 ps in place of 5 ps left -3.8 ps on the same sums (2 endpoints), since the repair still went by the ``scan_en`` ends. It was not kept.

Top run 5: every end within reach
---------------------------------

The repair at global route now closes every end within reach (``tools/repair_reach.tcl``), at release 1.2's 5 ps margin. Sign-off's slack check read +22.6 ps of setup (``dec_valid`` into the decision registers' gate, release 1.2's path) and +7.6 ps of hold. Flat timing and the clock skew check then failed::

   FLAT func SS setup -19.9 ps hold 8.9 ps FAIL         (u_lane2/u_update.err_sq[9] to scan_out[10])
   CLOCK SS clk skew u_lane3 inputs 85 min 1.7 max 40.4 limit 40.0 ps worst u_bin_dist.lane_ref_data[106]$_DFF_P_ FAIL

The ``scan_out[10]`` path held three hold buffers that global route's repair had put in, and release 1.2's take-back covers only the input ports. The take-back now also runs on the logic that drives each ``scan_out`` port (``flow/minke_fde_spares/output_takeback.tcl``). It removed one buffer, and flat timing read -9.7 ps.

Top run 6: the spare flops and the tree
---------------------------------------

With the 90 spare flops among its sinks, the tree builder gave the top's core tree a trunk of ``BUFx8`` cells where release 1.2 has ``BUFx12f`` to ``BUFx24``, with 4,483 um of wire against 3,273 um. The guard-interval registers at the lanes' inputs came 39 ps later than in release 1.2 (466.1 ps against 426.9 ps at SS). The spare flops are now held off their clock nets while the tree is built (``flow/spares/flops_off_tree.tcl``), and the tree had 3,147 um of wire. Joined to the nearest leaf after it, they broke sign-off's clock slew limit::

   fail slew/func/TT: 114.86 ps (at most 60), spare_33_clk_flop_1/CLK; 52 of 1657 pins over

A cluster in the south margin or a channel stands up to 30 um from the nearest leaf buffer, and that leaf's edge slowed on the added wire. A second buffering of the clock nets (``repair_clock_nets``) changed nothing. A buffer of the leaf's cell at the cluster, driven by the leaf's parent net, met the slew limit, but the added load on the parents took the skew at the lanes' inputs to 41.8 ps. Each cluster's flops now take a buffer of their own beside the nearest leaf buffer, driven by the leaf (``flow/spares/flops_on_tree.tcl``), so the long wire is that buffer's alone.

Top run 7: scan output margin
-----------------------------

The flat timing of the ``scan_out`` paths stayed short, by 2.7 ps on ``u_lane2/step[3]`` to ``scan_out[9]``, which the top's sign-off reads at +47.4 ps through the lane's timing view. The lane's part of those paths reads about 50 ps longer in flat timing, so after the tree the flow's constraints give the ``scan_out`` ports 60 ps more output delay, for the repair at global route, as they give the port registers more hold uncertainty. Sign-off reads the committed constraints. A setup margin of 15 ps on top of that gave +4.3 ps of setup, but 43.5 ps of skew on ``rx_first_q`` and +0.3 ps of flat hold, and was not kept.

Top run 8: the release
----------------------

::

   Spares: 6731 placed cells, 1094 macro pins, 1571 channel and 886 fence bins in 3041 bins of 2 um, 55 more cells on a macro or blockage
   Spares: no grid, 0 grid sites, 0 moved off a macro or blockage, 0 kept, 46 added, 1 redundant, 45 clusters
   Hold take-back: 41 hold buffers removed on 181 ports, 665.6 ps of early delay, in 1 rounds
   Output take-back: 9 hold buffers removed on 19 ports, 151.7 ps of early delay, in 2 rounds
   Reach: 26.14 um (limit 30 um), worst cell load_slew22653 at (25.35, 40.09) um, nearest complete cluster 01
   SIGNOFF PASS minke_fde_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   FLAT func SS setup 17.9 ps hold 22.4 ps PASS
   FLAT func FF setup 144.5 ps hold 9.3 ps PASS
   CLOCK SKEW PASS

==============================  ========================  =======  ===========  ===========  ===========
Figure                          1.2 (``minke_fde_fast``)  Run 3    Run 5        Run 6        Run 8
==============================  ========================  =======  ===========  ===========  ===========
Spare cells, clusters           none                      630, 45  630, 45      630, 45      630, 45
Setup, func, SS (ps)            +16.1                     -20.0    +22.6        +5.9         +7.3
Hold, func, FF (ps)             +14.3                     +2.2     +7.6         +2.9         +9.4
Flat setup SS, hold FF (ps)     +9.4, +14.3               n/a      -19.9, +0.2  +17.7, +2.4  +17.9, +9.3
Skew at the lanes' inputs (ps)  -18.1 to +8.7 (SS)        n/a      up to 40.4   up to 41.8   up to 23.2
SLVT share                      13.5%                     n/a      22.9%        n/a          19.8%
Power over the frame (mW)       208.72                    209.35   209.46       n/a          209.41
==============================  ========================  =======  ===========  ===========  ===========

Run 6 in this table is the build with the flops' buffers on the leaves' parent nets. The worst setup path is again ``dec_valid`` into the decision registers' gate, as in release 1.2, with 8.8 ps less, and the worst hold path is on ``dec_data[0]``. The spares cost the top 124.6 um^2 of cell area (1,815.0 against 1,690.4 um^2), 2,691 um of wire and 0.69 mW over the frame: 0.44 mW more in the clock tree, with the spare flops' buffers, and 0.23 mW more in the registers, of which the spare flops' clock pins take 0.12 mW. Closing every reachable end took the SLVT share from 13.5% to 19.8%, within the specification's 25%. The top's synthesis reads the spares lane's timing view, so it came out at 6,328 cells against release 1.2's 6,265.

What was not checked: the cause of the slower ``scan_en`` paths in the flow's constraints (run 3), and why the lane's timing view reads its scan output paths about 50 ps shorter than flat timing, which release 1.2 shows too (+48.3 ps against +15.9 ps).
