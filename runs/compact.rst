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
