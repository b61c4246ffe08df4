First placement of fde_lane
===========================

The lane was synthesized at the slow corner with LVT and RVT cells, swapped to scan flops
after the floorplan, stitched into four chains after a first global placement, and placed
on its designed floorplan. Timing is func mode at SS, 888.9 ps, with 5% OCV, 27 ps of setup
uncertainty, the SRAM clock-to-output at 1.45 times the typical 218 ps (316 ps), ideal
clocks and placement parasitics. The SRAM figures rest on a typical-only view and are
estimates.

Width of the estimate
---------------------

The first synthesis at each accepted estimate width gave these counts, all well below the
planned 25,000 cells a lane. We set ``EST_WIDTH`` to 16, the width nearest the plan, and
report the figure rather than pad the lane.

=========  ======  =========  ===========
EST_WIDTH  Cells   Registers  Area (um^2)
=========  ======  =========  ===========
12         15,222  1,968      3,806
14         16,527  2,064      3,966
16         17,781  2,168      4,135
=========  ======  =========  ===========

Results
-------

=====================  ================  ========  ========  ==========================
Run                    Outline (um)      WNS (ps)  TNS (ps)  Worst stage
=====================  ================  ========  ========  ==========================
EST_WIDTH 14           104.976 x 75.6    +24.5     0         cycle 11, conj(H') Y
EST_WIDTH 16           108.000 x 77.76   +18.1     0         multiply stages
=====================  ================  ========  ========  ==========================

At width 14 the lane holds 17,117 placed cells, none of them SLVT, 2,066 scan flops in four
chains of 516 to 517, and 27 clock gates from the RTL. The starting utilization is 53.5%
over the core and the placed DEF reads 54.4%. A trial global route gave no overflow at
21.8% usage. The SRAM read stage has +413 ps of slack.

Open
----

- The stage that feeds the reciprocal had 87 ps of slack at width 14 and 92 ps at 16, and
  the output stage 143 ps at 16, against the 150 ps that the plan keeps for the ECO. A
  synthesis margin on those registers is the planned fix.
- pdngen broke the rails near M4 straps, so the grid has M5 straps every 2.7 um and no M4
  straps. An estimate at 0.1 input activity read 2.3% of drop against the lane's 1% share;
  the workload's activity will settle it.
- No clock tree yet, so hold and insertion delay are not measured here.
