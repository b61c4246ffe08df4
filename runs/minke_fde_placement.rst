First placement of minke_fde
============================

The top was synthesized with the lanes as their Liberty view (the lane's first abstract,
104.976 x 75.6 um) and placed on its designed floorplan, 256.608 x 205.2 um. Timing is
func mode at SS, 888.9 ps, with 5% OCV, 27 ps of setup uncertainty, the reference SRAMs'
clock-to-output at 1.45 times the typical figure, ideal clocks and placement parasitics.
Every figure that rests on the SRAM views or on the lane's abstract is an estimate.

Synthesis gave 5,917 cells: 5,911 standard cells of 870.4 um^2 with 1,487 registers and
13 clock gates, the four lanes and the two reference SRAMs. After the scan swap, stitching,
repair and legalization the top holds 8,720 standard cells of 1,278.5 um^2 (1,487 scan
flops, 2,809 buffers, 1,569 inverters, taps not counted), and cells, lanes and SRAMs fill
68.1% of the core.

Cause and fix
-------------

With only the named registers in the strips' fences, the placer kept every unnamed
combinational cell out of all fences. The X adders and the read-modify-write logic
landed in the channels, and the guard-interval read into X read -781.6 ps.

Each combinational cell now joins the fence of the registers that it feeds, or of its
drivers where its loads lie in several fences, so a path crosses a channel once, on its
launching register's wire. A majority of neighbours had split the nvar comparator of the
collection across the die three times. The register file and the noise estimator take one
side of the keep-out each, and a guard fence holds the decision and X registers beside
the guard SRAM's read pins (up to 38.88 um). That brought the X stage to -8.4 ps.

The rest was drive strength: repair_design leaves the long wires between strips on chains
of the smallest buffers. Setup is now repaired before legalization. Repair also moved some
buffers that belonged to a fence, and the legalizer pulled one back 170 um, so such
buffers now leave their fence before legalization.

===========================================  =========  ===========  ===============
Run                                          WNS (ps)   TNS (ps)     Largest move
===========================================  =========  ===========  ===============
registers fenced, logic free                 -781.6     -35,437      54 um
logic by its loads, guard fence              -339.9     -54,770      49 um
with setup repair before legalization        -170.1     -16,951      201 um
repair buffers leave a fence they left       +31.1      0            15 um
===========================================  =========  ===========  ===============

Worst setup slack by class in the last run: register to register +364.2 ps (worst endpoint
overall +31.1 ps, inside the noise estimator), register to lane +154.2, lane to register
+462.4, input port to register +253.5, register to output port +425.9, guard-interval
SRAM to X +43.0 and CEF SRAM read +196.4. Hold at FF reads +5.5 ps. Shift mode meets
setup by 5.3 ns.

The same flow on the lane's views from its routed run (106.704 x 75.6 um, estimate width
16) gives a west strip of 27.216 um and a synthesis of 5,895 cells. Placed, it reads
+7.5 ps setup (inside the noise estimator), TNS 0, +5.7 ps hold, guard-interval SRAM to
X +42.9 ps, 8,536 standard cells of 1,251.3 um^2 and 69.0% of the core, and its global
route overflows 164 tracks. The floorplan check passes all 78 items on both.

Open
----

- A global route of the placed top overflows 655 tracks (at most 6 on one edge), beside
  the guard SRAM's pin face, where the dec bus enters the west strip, and at the north
  strip's corners with the west strip and the keep-out halo. It is not routed yet.
- The clock tree, hold repair and extracted timing are not run.
- The lane's views change with each of its runs, and the top's outline follows them.
