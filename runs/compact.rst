Compact levels
==============

Release 1.6 builds release 1.4's function at 888.9 ps in a smaller outline, as ``fde_lane_compact`` and ``minke_fde_compact``. This record gives the outline trials and the choice, then the build of both levels.

Outline trials
--------------

The top's height is the south margin, two lane heights, the horizontal channel and the north strip, so only the lanes and the channels set the die. On the 0.432 x 2.16 um grid at 1.4:1 the lane can be 96.768 x 69.12 um or 99.792 x 71.28 um under the area ceiling. We built three points from synthesis, each lane through global route with its spares, and each top through global route on that lane's views. The lane trials were built with the compact settings and the outline given on the command line (``make fde_lane_compact-grt FDE_LANE_COMPACT_BUILD=... LANE_OUTLINE=...``), the tops with ``TOP_CHANNELS``. Timing is sign-off's constraints at SS in the flow's timer, with scan flops, clock gates, 5% OCV and the uncertainties. Power is sign-off's power check over the frame (``signoff run signoff/fde_lane_compact.toml -D build=... --only power``) on each trial lane routed to the end.

.. list-table::
   :header-rows: 1

   * - Figure
     - A: lane 96.768 x 69.12 um, channels 11.664 and 10.8 um
     - B: lane 99.792 x 71.28 um, channels 7.776 and 6.48 um
     - C: lane A, channels 7.776 and 6.48 um
   * - Die
     - 240.192 x 192.24 um, 46,175 um^2
     - 240.192 x 192.24 um, 46,175 um^2
     - 235.008 x 187.92 um, 44,163 um^2
   * - Lane starting utilization (floorplan)
     - 65.43%
     - 61.48%
     - 65.43%
   * - Spares
     - 231 cells in 11 clusters, reach 22.0 um
     - 252 cells in 12 clusters, reach 22.0 um
     - as A
   * - Lane setup / hold, placed (ideal clocks)
     - +12.7 / +1.4 ps
     - +22.6 / +1.3 ps
     - as A
   * - Lane setup / hold, global route
     - +26.8 / +19.9 ps
     - +26.5 / +19.6 ps
     - as A
   * - Lane global route
     - 26 gcell edges over the adjusted capacity by 27 tracks, all with free tracks
     - 16 edges by 16 tracks, all with free tracks
     - as A
   * - Lane congestion map, gcells over 100% / over 90%
     - 8 / 236; SRAM pin channels at most 4 / 50 (``g_received[1]``); pin band 0 / 0, worst 64%
     - 4 / 191; SRAM pin channels at most 3 / 31; pin band 0 / 0, worst 48%
     - as A
   * - Pin cluster, room in the edge's half
     - 0.252 um
     - about 1.7 um
     - as A
   * - Lane detailed route, violations
     - 0
     - 0
     - not routed
   * - Lane power over the frame
     - 42.853 mW
     - 42.747 mW
     - as A
   * - Top
     - placed and globally routed: 4 gcell edges over the adjusted capacity, all with free tracks; congestion map 0 gcells over 100%, 700 over 90%, most of them at the guard-interval SRAM's pin face
     - detailed placement failed, 620 sites short
     - detailed placement failed, 784 sites short

At 6.48 and 7.776 um the channels' fences do not hold the cells that the top places in them: the eq port registers in the east mouth, the repeaters of the rx, X and equalized buses, and the spare clusters. Both tops with the narrow channels stopped at detailed placement, so point B buys no area over A and point C cannot be built with the top's strips as they stand.

Lane A routes with no violation and meets timing at both stages with room. Its hottest gcells lie at the south-west corner of ``g_received[1]``, where the received bank's pins meet the update datapath, at 109% in the map and below capacity in the router's own report after its reroutes. The pin cluster keeps 0.252 um of the edge's half. Its power is 0.1 mW above B's and 0.65 mW under the 43.5 mW goal. We froze point A: lane 96.768 x 69.12 um at 65.4% starting utilization, with release 1.0's channels, a die of 240.192 x 192.24 um (46,175 um^2, 12.3% under release 1.0's).

.. image:: compact_trial_lane_a_congestion.png
   :width: 480
   :alt: congestion map of lane A after global route

.. image:: compact_trial_lane_b_congestion.png
   :width: 480
   :alt: congestion map of lane B after global route

.. image:: compact_trial_top_a_congestion.png
   :width: 480
   :alt: congestion map of the top at point A after global route

The maps come from ``scripts/congestion_map.py`` with usage counted at gcell edges and the power wires' tracks taken out (``make fde_lane_compact-congestion`` and ``make minke_fde_compact-congestion`` with the trial's build folder). Every gcell that the map puts over 100% lies within a gcell of one in the router's own list of full edges, and its usage matches the router's (median ratio 1.00), but of the router's 27 listed gcells of lane A it puts only 4 over 100% and 17 over 70%. Its capacity is higher than the router's by 17% to 37% by layer, because the router rounds each edge down to whole tracks and counts blockages that the guides do not show, so the map under-reports where capacity is lowest.

Not checked at the trials: detailed routing of the tops, the tops' power, and hold at FF of a routed top.

The compact lane
----------------

The lane of point A was built again in ``build/fde_lane_compact`` from synthesis (``make fde_lane_compact-final``), and its final DEF equals trial A's byte for byte. Its first run of the sign-off command failed only on the record, since ``runs/signoff.csv`` held no row for the level, and the run after it with ``--record`` gave SIGNOFF PASS with the same figures (excerpt in ``runs/fde_lane_compact_signoff.txt``).

====================  ==========================================================================================
Item                  Figure
====================  ==========================================================================================
Setup at SS           +35.9 ps, ``u_update.real_high_5[1]`` to ``u_update.prod_r_6[32]``, the update's complex multiply
Hold at FF            +15.9 ps, ``out_first[16]`` to ``u_equalizer.coefficient_17[18]/SI``, a scan link
Shift                 +4.18 ns of setup at SS, the same hold
Power over the frame  42.85 mW (goal 43.5 mW), 0.43 mW over release 1.1's lane, of which 0.22 mW clock tree
Drop                  VDD 0.119%, VSS 0.201% (lane share 0.5%)
Cells                 16,937 synthesized, 19,920 placed, 231 of them spares in 11 clusters, reach 24.3 um
SLVT                  none
====================  ==========================================================================================

The worst paths are the fast RTL's own multiply stages, which the 888.9 ps period leaves with room, so the repair made no trade. The lane's view check passes at its own boundary and in the top, its tree's midpoint within +2.7 to +3.4 ps of its mean at the three corners. With the lane budget's minimum input delay of 0 on ``scan_en`` the lane read its enable's hold at -15.1 ps at FF in the ``scan_en`` context. The compact top gives the lane pins at least 146.6 ps of early enable delay (``u_lane3`` at FF in flat timing), so the lane's constraints of that context now state 140 ps (``constraints/fde_lane_compact_scan_en.sdc``), and the lane holds its enable at +124.9 ps at FF.

The compact top
---------------

The top was built on the compact lane's views in ``build/minke_fde_compact``. Its floorplan check passes all 99 items: the die 240.192 x 192.24 um at 1.2494:1, the CEF SRAM 6.720 um above the guard-interval SRAM with all 99 rx pins in the gap, chains of 700, 701 and 168 flops, and every point within 29.9 um of a feed point of each rail.

Clock sinks
~~~~~~~~~~~

With release 1.3's tree hooks (trial A) the top's spare flops joined their clock after the tree through a buffer beside the nearest leaf, and the reference SRAMs through a copy of a register's leaf buffer. In the top's model with the compact lane's sign-off views, the spare flops then lay up to 92 ps after the lanes' latest register at SS, and ``axi_clk``'s midpoint 28 ps after its mean. The compact top's hooks (``flow/minke_fde_compact``) keep the spare flops as sinks of the tree builder, then trim the tree's branches, tap the clock gates, the reference SRAMs' gates and leaves and the lanes' clock drivers by the arrival of their registers at both corners, and do it again on the global route. A check at the end of the tree stops the flow where a top sink lies more than 8 ps (slow) or 3 ps (fast) outside the band of the flow's lane view, which is narrower than sign-off's by 7 to 13 ps a side. It stopped the flow on the trial top built with release 1.3's hooks, with 2,214 sinks beyond it.

The table gives earliest early and latest late arrivals in the top's model against the lanes' band, in ps, with the room to each edge of the band.

=======  ======  =============  =============================  =============================  ====================
Tree     Corner  Lanes' band    Top registers                  Spare flops                    ``axi_clk`` midpoint
=======  ======  =============  =============================  =============================  ====================
Trial A  SS      336.6 - 415.0  352.5 - 427.0 (+15.9 / -12.0)  388.7 - 507.2 (+52.1 / -92.2)  +28.3
Trial A  FF      180.3 - 228.2  190.7 - 236.9 (+10.4 / -8.7)   209.9 - 292.2 (+29.6 / -64.0)  +17.6
Compact  SS      334.2 - 412.8  339.8 - 407.0 (+5.6 / +5.8)    339.0 - 406.0 (+4.8 / +6.8)    +0.6
Compact  FF      180.5 - 229.5  184.2 - 226.6 (+3.7 / +2.9)    184.4 - 227.6 (+3.9 / +1.9)    +0.3
=======  ======  =============  =============================  =============================  ====================

The compact rows are from a build of the top with these hooks and a 10 ps pad on the scan outputs, at global route. Judged by the view check on the final top, the ``clk`` midpoint lies -0.6, +2.7 and +3.6 ps from the flat mean at SS, TT and FF, and ``axi_clk``'s -0.1, +0.5 and +0.5 ps, so the view check passes at the top with no pending row.

Scan outputs and the reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build padded the lanes' scan outputs by 10 ps in the flow's constraints. Its view check read the reference difference (the mean ``clk`` arrival of all registers, the lanes' included, less the top's own) at +9.3 ps at SS, so the pad was set to 9.3 ps and the top built again from the tree. The final top reads +9.9, +7.9 and +6.7 ps at SS, TT and FF. Its worst scan output, ``u_lane2/scan_out[1]`` to ``scan_out[9]``, keeps +92.5 ps of setup at SS.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off run of each build failed only on the record, and the final top's run with ``--record`` gave SIGNOFF PASS (excerpt in ``runs/minke_fde_compact_signoff.txt``).

=========================  ====================================================================================================
Item                       Figure
=========================  ====================================================================================================
Setup at SS                +37.3 ps, ``u_gi_ram.u_macro/rd_out[52]`` to ``u_bin_dist.lane_ref_data[61]``, the guard-interval read
Hold at FF                 +11.4 ps, ``u_nvar_est.err_sum[23]`` to ``u_nvar_est.err_count[0]/SI``, a scan link
Flat timing, ``func``      setup +35.5 ps at SS, hold +11.3 ps at FF
Flat timing, ``shift``     setup +5.29 ns at SS, hold +11.3 ps at FF
Clock skew                 SS -24.3 to -2.9 ps, FF -15.7 to -3.8 ps (at most 44.4 ps)
Power over the frame       198.15 mW (goal 200.0 mW), 2.12 mW over release 1.1's block
Drop                       top VDD 1.331%, VSS 1.317%; with the lane 1.450% and 1.518%
Die                        46,175 um^2 (ceiling 46,337 um^2)
Cells                      6,222 synthesized, 12,774 placed, 616 of them spares in 44 clusters, reach 28.2 um
SLVT                       none
Routing                    no violation; the congestion map reads no gcell over 100% and 664 over 90%, 381 of them at the guard-interval SRAM's pin face
=========================  ====================================================================================================

The worst setup path is the guard-interval SRAM's read into the X adders, the stage that the plan budgets at 1.45 times the typical clock-to-output, and it keeps 37 ps. The worst hold is a scan link in the noise estimator. The global route's repair added 166 hold buffers and the take-back of surplus hold buffers on the input ports found none to take.

.. image:: fde_lane_compact_routed.png
   :width: 360
   :alt: fde_lane_compact after routing

.. image:: minke_fde_compact_routed.png
   :width: 480
   :alt: minke_fde_compact after routing

.. image:: minke_fde_compact_congestion.png
   :width: 480
   :alt: congestion map of the compact top after global route

The lane's congestion map is trial A's above, since the lane is that layout.

A reading of the view check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view check passes at both compact levels, and lists two pin edges more than 10 ps pessimistic, both at ``u_lane2/scan_en`` in the ``scan_en`` context: setup -744.3 ps at SS (view 4707.5 ps, flat 5451.9 ps), -509.5 ps at TT and -378.3 ps at FF. The cause lies in the flat side of the check. A lane pin is a hierarchical pin in flat timing, and the check reads its slack property, which there is the slack of one leaf pin of the flattened net and not the worst path through the pin. The worst setup path through ``u_lane2/scan_en`` (``report_checks -through``, in the check's own session with ``VT_REPORT``) ends at ``u_lane2/g_received[0].u_sram.u_gate.u_icg`` with 4710.6 ps at SS and 5303.6 ps at FF, so the view reads it 3.1 ps pessimistic at SS and 4.9 ps optimistic at FF, within the bars. At the other three copies the property and the worst path agree (``u_lane0``, 4644.8 ps both ways at SS). Timing every lane pin by its paths would change every view check figure of every release, and is not done here.

Not checked
~~~~~~~~~~~

The tree's hooks were tried on this top only. The in-flow band check reads the flow's lane view, whose band is narrower than the view check's, so it is a guard against a bad tree and not the judge, which is the view check after sign-off. The route stage's own report still lists 29 sinks beyond 8 ps at slow and 49 beyond 3 ps at fast in the flow's model, which the flow leaves as they are. The top's CTS stage takes about two minutes, against seven seconds for release 1.3's.
