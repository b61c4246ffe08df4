Minke-FDE integration notes
===========================

Minke-FDE is delivered as one hard block, ``minke_fde``, that equalizes one spatial stream. The modem carries two of them, one for each stream, and each is a copy of the same views. Inside, the block holds four copies of the hardened lane ``fde_lane``, which the chip team sees only through the top's views and, for flat timing, through the lane's netlist and parasitics. Sizes, budgets and the floorplan are derived in the Minke-FDE plan, and the behaviour at every port and register is given in the Minke-FDE interface specification.

Views
-----

``make`` builds every view from a clean checkout. We deliver them for the frozen design and again after the ECO, with the same outline and pins.

=======  ===================================================================================
View     Contents
=======  ===================================================================================
GDS      ``minke_fde`` merged with its lanes and SRAMs
LEF      outline, pins on their layers, obstructions on M1 to M9 everywhere but the keep-out
Liberty  one file for each of SS, TT and FF, each written in a run of its own
Netlist  ``minke_fde`` and ``fde_lane``, with scan stitched
SPEF     both levels, for each corner, from the final layout
SDC      ``func`` and ``shift``, arranged by clock and interface
=======  ===================================================================================

The Liberty views are written from constraints without a driving cell on the clock ports, so that the clock-to-output of each arc contains only the block's own delay. Flat timing of the chip reads the top's netlist and parasitics and those of the lane once for each of ``u_lane0`` to ``u_lane3``. Note that the SRAM views inside are typical-only, so the block's slow and fast views rest in part on derated typical figures.

Placing the block
-----------------

The outline, the pin sides and the keep-out are given in the Minke-FDE plan, section Top floorplan. The block's width and height are multiples of 0.432 um and 2.16 um, so an origin on that grid keeps its pins on the chip's tracks and its rails on matching rows, in any orientation.

- The received spectrum enters on the west edge from the adjacent FFT, the decision spectrum and the AXI4-Lite bus on the south edge, and the equalized spectrum leaves on the east edge toward the adjacent IFFT. The port budgets assume these neighbours, so a mirrored copy needs its neighbours mirrored with it.
- Nothing enters or leaves on the north edge.
- The block routes signals on M1 to M7 and power on M8 and M9 over the whole die, apart from the keep-out. The chip routes nothing over the block outside the keep-out.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` come from the chip's clock controller, divided from the same source and phase-aligned, so that every rising edge of ``axi_clk`` coincides with a rising edge of ``clk`` at the block's pins. The block has no synchronizer between them and times every crossing path in one ``clk`` period. Any skew between the two clocks at the pins comes out of that period, so the chip's timing must include the crossing paths with the real arrivals of both clocks.

The port budgets count from the mean clock arrival at the block's port registers. The block's clock insertion delay is part of its Liberty view, and the chip's tree must balance against it, not against the clock pins.

``rst_n`` and ``axi_rst_n`` are active low and synchronous to their own clocks, so the chip's reset controller must assert and release each one on its own clock and time it as data. Their minimum lengths, and what a reset of one domain alone does, are given in the Minke-FDE interface specification, section Resets. Either reset may be asserted alone at any time, or both together in any order. The estimates are undefined after power-up, so ``eq_valid`` stays low until a block with the channel-estimation field has seeded them.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its pins on the M9 straps. The chip connects its bumps to those straps at the points that the Minke-FDE plan, section Power, places for each rail. The block's static drop budget runs from those points to every cell inside, lanes included, so the chip's own drop above the bumps is not part of it. The block's power figure comes from the sign-off analysis of the testbench's workload at the typical corner, with the SRAMs counted as the Minke-FDE requirements give them (section Physical requirements).

The PLL keep-out
----------------

The block keeps an empty area at the middle of its north edge for the chip's baseband PLL. No cell, route or grid shape of the block lies there, and no grid shape lies within the halo around it, whose width is given in the Minke-FDE plan, section Top floorplan. The area touches the north edge of the block, so the PLL's supply and signals reach it from the north without crossing the block. Every copy of the block keeps the area empty, whether or not it holds the PLL.

Scan
----

Every flop of the block is a scan flop, and every clock gate opens while ``scan_en`` is 1. Each bit of ``scan_in`` starts a chain that ends at the same bit of ``scan_out``, and every chain stays on one clock. The chip's test controller drives ``scan_en``, ``scan_in`` and both clocks at the shift period of the Minke-FDE plan, section Modes, and reads ``scan_out``. In functional mode ``scan_en`` must be held at 0. The order of the chains on the scan ports and their length bound are given in the Minke-FDE plan, section Scan and clock gating, and the order of the flops in each chain is in the delivered netlist.
