Minke-FDE integration notes
===========================

Minke-FDE is delivered as one hard block, ``minke_fde``, that equalizes one spatial stream. The modem carries two of them, one for each stream, and each is a copy of the same views. Inside, the block holds four copies of the hardened lane ``fde_lane``, which the chip team sees only through the top's views and, for flat timing, through the lane's netlist and parasitics. Sizes, budgets and the floorplan are derived in the Minke-FDE plan, and the behaviour at every port and register is given in the Minke-FDE interface specification.

The design is signed off at release 1.0 (commit 73a4ecd): one ``make signoff`` from a clean checkout gave SIGNOFF PASS for both levels before and after the ECO, and every own check passed. The weaknesses that remain stand at the end of these notes.

Views
-----

``make handoff`` builds every view after ``make signoff``, since the timing views, constraints and parasitics come from each level's sign-off run. We deliver a set for each release, with the same outline and pins. ``make handoff-frozen`` builds the frozen set and ``make handoff-eco`` the ECO's, and ``handoff-gated``, ``-fast``, ``-spares`` and ``-metal`` those of releases 1.1 to 1.4. Each level's files land in ``build/handoff/STATE/LEVEL``, and ``SHA256SUMS`` in each state's folder lists them.

=======  ==========================================  ==========================================================================
View     Files                                       Contents
=======  ==========================================  ==========================================================================
GDS      ``LEVEL.gds``                               final layout, the top's with its four lanes merged in
LEF      ``LEVEL.lef``                               outline, pins, and obstructions over the whole die on every layer that the level uses, apart from the top's keep-out
Liberty  ``LEVEL_SS.lib``, ``_TT``, ``_FF``          timing view of ``func`` at each corner, each written in a session of its own
Liberty  ``LEVEL_shift_SS.lib``, ``_TT``, ``_FF``    timing view of ``shift``
Liberty  ``LEVEL_scan_en_SS.lib``, ``_TT``, ``_FF``  timing view of the ``scan_en`` context, the only one with arcs from ``scan_en``
Netlist  ``LEVEL.v``                                 final netlist with scan stitched, without fill, taps and decaps
SPEF     ``LEVEL_SS.spef``, ``_TT``, ``_FF``         sign-off's extraction of the final layout
SDC      ``LEVEL_CONTEXT_CORNER.sdc``                ``func``, ``shift`` and ``scan_en`` at each corner, with the port budgets against the clock ports
=======  ==========================================  ==========================================================================

The timing views are written from the routed level with sign-off's extraction, and release 1.5 judges them against flat timing (see Release 1.5). The top's views read the lane's views of the same context. They are written without a driving cell on any port, so that each arc contains only the block's own delay. Note that the SRAM views inside are typical-only, so the block's slow and fast views rest in part on derated typical figures.

The kit has one set of extraction rules, so the three SPEF files of a level carry the same parasitics. Flat timing of the chip reads the top's netlist and parasitics, and those of the lane once for each of ``u_lane0`` to ``u_lane3`` (``read_spef -path u_lane0`` and so on).

Sign-off counts every port budget from the mean clock arrival at the level's own registers, through a reference register inside the design. The hand-off SDC gives that arrival as a number instead. It is added to every input delay and taken from every output delay, and the first line of the file states it for each clock. The file then reads without the design's registers or the sign-off's procedures, with the netlist or with the Liberty view. The top's mean counts the top's own registers and not the lanes', as sign-off's does. Sign-off's timer also takes the reference register's clock arrival late, on inputs and on outputs alike, which the number leaves out (see Release 1.5).

In the GDS the SRAM cells ``fakeram7_256x32`` and ``fakeram_256x128`` are empty, because the kit has no layout for them. The chip's memories must replace them by name.

Placing the block
-----------------

The block is 256.608 x 205.2 um (52,656 um^2). Its width and height are multiples of 0.432 um and 2.16 um, so an origin on that grid keeps its pins on the chip's tracks and its rails on matching rows, in any orientation. In the frozen GDS, grid shapes reach 23 nm beyond the north and south edges.

=====  ======================================================================================  ====  =====  ====================
Edge   Ports                                                                                   Pins  Layer  Span (um)
=====  ======================================================================================  ====  =====  ====================
West   ``rx_*``                                                                                99    M4     y 84.972 to 89.676
South  ``dec_*``                                                                               82    M5     x 18.060 to 26.844
South  ``s_axi_*``, ``axi_rst_n``, ``axi_clk``, ``clk``, ``rst_n``, ``scan_en``, ``scan_*``    153   M5     x 128.988 to 145.932
East   ``eq_*``, ``eq_nvar``                                                                   130   M4     y 79.116 to 91.500
North  none                                                                                    0
=====  ======================================================================================  ====  =====  ====================

The spans are those of the pin centres in the frozen top's LEF.

- The received spectrum enters on the west edge from the adjacent FFT, the decision spectrum and the AXI4-Lite bus on the south edge, and the equalized spectrum leaves on the east edge toward the adjacent IFFT. The port budgets assume these neighbours, so a mirrored copy needs its neighbours mirrored with it.
- Nothing enters or leaves on the north edge.
- The block routes signals on M2 to M7, and its grid uses M1 and M2 rails and M5 to M9 straps, over the whole die apart from the keep-out. The chip routes nothing over the block outside the keep-out.

Port budgets
------------

Every input is registered in the top's first stage and every output comes from a top register. Each budget below is the time that the chip takes outside the block, counted from the mean clock arrival at the block's registers on the port's clock. Every minimum delay is 0. The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every output with 5 fF.

==================  =============================================  ===========  ==================  =================
Interface           Ports                                          Clock        ``func``            ``shift``
==================  =============================================  ===========  ==================  =================
Received spectrum   ``rx_valid``, ``rx_first``, ``rx_cef``,        ``clk``      400 ps in           4.0 ns in
                    ``rx_data[95:0]``
Decision spectrum   ``dec_valid``, ``dec_first``, ``dec_data``     ``clk``      480 ps in           4.0 ns in
Equalized spectrum  ``eq_valid``, ``eq_first``, ``eq_data``,       ``clk``      400 ps out          4.0 ns out
                    ``eq_nvar``
AXI4-Lite           ``s_axi_*``                                    ``axi_clk``  800 ps in and out   4.0 ns in and out
Core reset          ``rst_n``                                      ``clk``      400 ps in           4.0 ns in
AXI reset           ``axi_rst_n``                                  ``axi_clk``  400 ps in           4.0 ns in
Chains 0 to 17      ``scan_in[17:0]``, ``scan_out[17:0]``          ``clk``      400 ps in and out   4.0 ns in and out
Chain 18            ``scan_in[18]``, ``scan_out[18]``              ``axi_clk``  400 ps in and out   4.0 ns in and out
==================  =============================================  ===========  ==================  =================

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, by case analysis.

Lane budgets and placements
---------------------------

The lane is hardened once and placed four times. Every lane input is captured by a register at the pin and every lane output comes from a register. Every lane port has 488.889 ps of outside delay in ``func``, in and out, with a minimum of 0, counted from the mean clock arrival of the lane's registers. That leaves the lane 400 ps, of which 27 ps are uncertainty. In ``shift`` the split is 5.5 ns of the 10 ns period. The driver and load are those of the top's ports. The lane's SDC files in the hand-off carry these budgets.

===============  =======================================================================  =========  =====
Group            Ports                                                                    Direction  Cycle
===============  =======================================================================  =========  =====
Received bin     ``rx_valid``, ``rx_first``, ``rx_cef``, ``rx_data[23:0]``                in         2
Control          ``cfg_step[3:0]``, ``cfg_nvar[15:0]``, ``cfg_update_en``, ``cfg_eq_en``  in         3
Decision bin     ``ref_valid``, ``ref_data[31:0]``                                        in         4
Squared error    ``err_valid``, ``err_sq[15:0]``                                          out        9
Equalized bin    ``eq_valid``, ``eq_first``, ``eq_data[27:0]``                            out        21
Clock and reset  ``clk``, ``rst_n``                                                       in
Scan             ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``                         in, out
===============  =======================================================================  =========  =====

The cycle is the register stage, counted from the top's received-spectrum port, that captures the input or drives the output at the lane pin.

The 140 lane pins lie on M5 along the lane's south edge, one every 0.288 um, at the east end, which faces the vertical channel. In the lane's own coordinates (106.704 x 75.6 um) they run west to east in this order:

=========================================================================  ====  ====================
Group                                                                      Pins  x (um)
=========================================================================  ====  ====================
``cfg_*``                                                                  22    58.620 to 65.676
``ref_*``                                                                  33    66.156 to 76.956
``rx_*``                                                                   27    77.244 to 85.932
``rst_n``, ``clk``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``       11    86.412 to 89.676
``err_*``                                                                  17    89.964 to 95.388
``eq_*``                                                                   30    95.868 to 105.660
=========================================================================  ====  ====================

The four copies face the centre of the cross between them. The vertical channel runs from x = 133.92 to 145.608 um (11.688 um) and the horizontal channel from y = 79.92 to 90.72 um (10.80 um), so the cross is centred at (139.764, 85.32).

========  ==========  =================  ================  ========  ====================
Instance  Position    Orientation (DEF)  Origin x, y (um)  Pin edge  Pins in the top (um)
========  ==========  =================  ================  ========  ====================
u_lane0   north-west  R0 (N)             27.216, 90.72     south     x 85.836 to 132.876
u_lane1   north-east  MY (FN)            145.608, 90.72    south     x 146.652 to 193.692
u_lane2   south-west  MX (FS)            27.216, 4.32      north     x 85.836 to 132.876
u_lane3   south-east  R180 (S)           145.608, 4.32     north     x 146.652 to 193.692
========  ==========  =================  ================  ========  ====================

In every copy the ``eq_*`` end of the cluster lies next to the vertical channel, 1.044 um from the lane's edge. One set of lane budgets serves all four placements. Flat timing across both levels, with each copy's netlist and parasitics in its place, passes in every mode (``make flat-timing`` at commit 1a56d07, with setup +10.5 ps at SS and hold +10.1 ps at FF in ``func``).

Clocks and resets
-----------------

``clk`` and ``axi_clk`` come from the chip's clock controller, divided from the same source and phase-aligned, so that every rising edge of ``axi_clk`` coincides with a rising edge of ``clk`` at the block's pins. The block has no synchronizer between them and times every crossing path in one ``clk`` period. Any skew between the two clocks at the pins comes out of that period, so the chip's timing must include the crossing paths with the real arrivals of both clocks.

=============  ===========  ==========  =================  =================================
Clock          ``func``     ``shift``   Pin capacitance    Mean register arrival, SS/TT/FF
=============  ===========  ==========  =================  =================================
``clk``        888.889 ps   10 ns       11.8 fF            309.1 / 220.9 / 170.1 ps
``axi_clk``    1777.778 ps  10 ns       2.4 fF             336.8 / 244.5 / 190.7 ps
=============  ===========  ==========  =================  =================================

Both clocks have 27 ps of setup and 8 ps of hold uncertainty in both modes. The pin capacitance is that of the SS view. The arrivals are the mean clock arrival at the top's registers from each clock pin, with no driving cell, as the Liberty views were written (``make handoff-frozen`` on the top's final database of its sixth sign-off run, commit 6afd532). With the ``BUFx4_ASAP7_75t_R`` that the constraints put on each clock pin, the arrivals at SS are 343.9 ps on ``clk`` and 347.8 ps on ``axi_clk``, and the SDC files count from those.

The port budgets count from the mean clock arrival at the block's port registers. The block's clock insertion delay is part of its Liberty view, and the chip's tree must balance against it, not against the clock pins.

``rst_n`` and ``axi_rst_n`` are active low and synchronous to their own clocks, so the chip's reset controller must assert and release each one on its own clock and time it as data. The minimum lengths are these:

- ``rst_n`` must be low for at least 16 ``clk`` cycles. Counting from the first edge that samples it low (t0) and the first that samples it high again (t1), the core is in reset from edge t0 + 4 to t1 + 3, and the first beat that it accepts is the one sampled at t1 + 4.
- ``axi_rst_n`` must be low for at least 8 ``axi_clk`` cycles. Counting in the same way on ``axi_clk`` (a0 and a1), the AXI side is in reset from edge a0 + 2 to a1 + 1 and accepts its first access at a1 + 2.

What a reset of one domain alone does is given in the Minke-FDE interface specification, section Resets. Either reset may be asserted alone at any time, or both together in any order. The estimates are undefined after power-up, so ``eq_valid`` stays low until a block with the channel-estimation field has seeded them.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its pins on the M9 straps. The abstract also lists the ends of the grid's lower straps at the die edge as pin shapes, and the chip should connect only to M9.

The drop analysis assumes 16 um bump pads on the M9 straps, 24 for each rail. Each rail's pads are 50 um apart on a checkerboard with the other rail's, so the lattice steps 35.355 um in x and y, starting 4 um from the west edge and 14 um from the south edge. Pads are kept inside the die, and two that would touch the keep-out halo move to its nearest side. The sign-off configuration feeds each pad at points on the M9 straps of its net under it, which ``make minke_fde-bumps`` writes from the routed top.

===  =======  ====================================  ====================================
Row  y (um)   ``VDD`` pad centres, x (um)           ``VSS`` pad centres, x (um)
===  =======  ====================================  ====================================
1    14.000   8.000, 74.711, 145.421, 216.132       39.355, 110.066, 180.777, 248.608
2    49.355   39.355, 110.066, 180.777, 248.608     8.000, 74.711, 145.421, 216.132
3    84.711   8.000, 74.711, 145.421, 216.132       39.355, 110.066, 180.777, 248.608
4    120.066  39.355, 110.066, 180.777, 248.608     8.000, 74.711, 145.421, 216.132
5    155.421  8.000, 74.711, 145.421, 216.132       39.355, 110.066, 180.777, 248.608
6    190.777  39.355, 95.304, 180.777, 248.608      8.000, 74.711, 161.304, 216.132
===  =======  ====================================  ====================================

The centres are those that ``scripts/bump_map.py`` places with the flow's settings.

The static drop limit of 3% a rail is shared between the levels, because their drops add. The analysis runs at the typical corner, 0.7 V, from the bumps to every cell inside, lanes included, so the chip's own drop above the bumps is not part of it.

==============  =====  =======  ================  ================
Level           Share  Drop     Measured ``VDD``  Measured ``VSS``
==============  =====  =======  ================  ================
``fde_lane``    0.5%   3.5 mV   0.201%            0.148%
``minke_fde``   2.5%   17.5 mV  0.695%            1.173%
Sum             3%     21 mV    0.90%             1.32%
==============  =====  =======  ================  ================

The lane's figures come from its fourth sign-off run, fed at its own M5 supply pins, and the top's from its sixth (commit 6afd532), fed at the bump map above. They hold only for that map, so a chip bump map with fewer or more distant pads needs the top's analysis again.

The SRAMs draw the power that the Minke-FDE requirements give them (section Physical requirements):

=====================  =====  ================  =======
Macro                  Power  Count             Total
=====================  =====  ================  =======
``fakeram7_256x32``    4 mW   5 in each lane    80 mW
``fakeram_256x128``    9 mW   2 in the top      18 mW
=====================  =====  ================  =======

In the top's analysis each lane copy carries the power of the lane's own run. The block drew 178.3 mW from the testbench's workload at the typical corner, of which 39.1 mW went to each lane (the top's sixth sign-off run).

The PLL keep-out
----------------

The block keeps an empty area at the middle of its north edge for the chip's baseband PLL, 40 x 30 um from x = 108.304 to 148.304 um and y = 175.2 um to the north edge. No cell, route or grid shape of the block lies there, and no grid shape lies within the 5 um halo around it (x = 103.304 to 153.304 um, y from 170.2 um). The north lanes end at y = 166.32 um, 3.88 um below the halo. The area touches the north edge of the block, so the PLL's supply and signals reach it from the north without crossing the block. Every copy of the block keeps the area empty, whether or not it holds the PLL.

The top's LEF leaves the keep-out free of obstructions on every layer, through the north edge, and keeps the halo obstructed. Over the halo the GDS holds only the layout flow's placement-blockage marker, on layer 31/0, besides the die-area layer.

Scan
----

Every flop of the block is a scan flop, and every clock gate opens while ``scan_en`` is 1. Each bit of ``scan_in`` starts a chain that ends at the same bit of ``scan_out``, and every chain stays on one clock. The chip's test controller drives ``scan_en``, ``scan_in`` and both clocks at 10 ns, and reads ``scan_out``. In functional mode ``scan_en`` must be held at 0. The order of the flops in each chain is in the delivered netlist.

===================  ===========  ==============  ==================  ==================
Chains               Clock        Where           Flops               Inverted
===================  ===========  ==============  ==================  ==================
4i to 4i + 3         ``clk``      ``u_lane`` i    542, 543, 542, 543  4i + 1 and 4i + 3
16 and 17            ``clk``      top             660 and 660         neither
18                   ``axi_clk``  top             167                 yes
===================  ===========  ==============  ==================  ==================

Here i runs from 0 to 3. An inverted chain delivers the complement of what was shifted in, because the kit's scan flop has only an inverted output. The longest chain takes 6.6 us a load at 100 MHz. The lengths and polarities come from the scan shift simulations (``make scan-shift-lane``, ``scan-shift-top``) of the clean ``make signoff`` at commit 73a4ecd, before and after the ECO, which shifted a walking one and a 0011 pattern through all 19 chains.

Release 1.1
-----------

Release 1.1 is the ECO'd block with the clock of each SRAM gated by the memory's chip enable. It has the outline (256.608 x 205.2 um), pins, pin order, port budgets and place in the chip of release 1.0's ECO'd block, and the sign-off of each gated level holds these to the ECO'd database of release 1.0. At its ports and registers it behaves as the ECO'd block, as the Minke-FDE interface specification describes it, so the chip can take it in place of that block without other change.

Inside, each of the 22 SRAMs is clocked only in cycles in which it is accessed, through a clock gate whose enable is the memory's chip enable and whose test enable is ``scan_en``. In ``shift`` the gates are open and the SRAMs are clocked in every cycle, as in release 1.0. The scan chains keep their ports and clocks, and their lengths and flop order are in the gated netlist. Both levels are built again from synthesis, so their clock insertion delays can differ from release 1.0's, and the chip's tree must balance against the Liberty views of release 1.1.

``make handoff`` also builds the views of the gated levels, in ``build/handoff/gated/LEVEL``, with the files and contents listed under Views.

Over the frame of the workload, from 22,828 to 25,401 ns, the sign-off runs at TT read these figures (``runs/power.rst``). They rest on the typical-only SRAM views and are estimates.

=========  ============  ============  ===========================
Figure     Release 1.0   Release 1.1   Plan estimate, release 1.1
=========  ============  ============  ===========================
One lane   47.85 mW      42.42 mW      about 42.3 mW
Block      221.5 mW      196.0 mW      about 196 mW
=========  ============  ============  ===========================

The frame holds the workload's CEF block and eight data blocks and none of its set-up, so these figures lie above the block's average over the whole workload (178.3 mW at release 1.0, under Power). The SRAM figures of the drop analysis (4 mW and 9 mW a macro) do not change with gating. The drop of both levels added at frame power is 1.016% on VDD and 1.481% on VSS.

Both gated levels give SIGNOFF PASS. The gated lane is synthesized at a higher effort than release 1.0's, so that its cells fit the frozen core at the plan's starting utilization. This changes nothing at its boundary.

Release 1.2
-----------

Release 1.2 is the gated block of release 1.1 closed at 1.25 GHz. It has the outline (256.608 x 205.2 um), ports, pins, pin order, channels and lane placements of release 1.1, and at its ports it behaves as release 1.1 does, cycle for cycle, as the Minke-FDE interface specification describes it. The sign-off of each fast level holds ports, pins, pin order and outline to the ECO'd database of release 1.0. The chip can therefore take it in release 1.1's place, with its clocks at the periods below. Both fast levels give SIGNOFF PASS, at +27.3 ps of setup in the lane and +16.1 ps in the top at SS, in the clean ``make signoff`` of release 1.2 (``runs/signoff_clean.rst``, run 5).

=============  ==========  ==========
Clock          ``func``    ``shift``
=============  ==========  ==========
``clk``        800 ps      10 ns
``axi_clk``    1600 ps     10 ns
=============  ==========  ==========

``axi_clk`` must still be divided from the source of ``clk`` and phase-aligned with it at the block's pins, because every crossing path is timed in one ``clk`` period, now 800 ps. The uncertainty stays at 27 ps for setup and 8 ps for hold in both modes. Both levels are built again from synthesis, so their clock insertion delays differ from release 1.1's, and the chip's tree must balance against the Liberty views of release 1.2.

The resets keep their minimum lengths in cycles, 16 ``clk`` cycles for ``rst_n`` and 8 ``axi_clk`` cycles for ``axi_rst_n`` (12.8 ns each at the new periods), and the edges at which each domain is in reset are those given under Clocks and resets. Inside, each lane registers its reset at its pin and takes it one stage earlier from the top's tree, which keeps those edges.

The outside delays of the top's ports belong to the neighbours and do not shrink with the period, so they are those of release 1.1:

==================  ===========  ==================  ==================
Interface           Clock        ``func``            ``shift``
==================  ===========  ==================  ==================
Received spectrum   ``clk``      400 ps in           4.0 ns in
Decision spectrum   ``clk``      480 ps in           4.0 ns in
Equalized spectrum  ``clk``      400 ps out          4.0 ns out
AXI4-Lite           ``axi_clk``  800 ps in and out   4.0 ns in and out
Core reset          ``clk``      400 ps in           4.0 ns in
AXI reset           ``axi_clk``  400 ps in           4.0 ns in
Chains 0 to 17      ``clk``      400 ps in and out   4.0 ns in and out
Chain 18            ``axi_clk``  400 ps in and out   4.0 ns in and out
==================  ===========  ==================  ==================

Every minimum delay is 0, and the driver and load are those under Port budgets. The block keeps 88.9 ps less of each ``clk`` period inside than release 1.1, and 177.8 ps less of each ``axi_clk`` period.

Every lane port has 440 ps of outside delay in ``func``, in and out, with a minimum of 0, counted from the mean clock arrival of the lane's registers. That leaves the lane 360 ps, of which 27 ps are uncertainty. In ``shift`` the split stays at 5.5 ns of the 10 ns period. The pin order and the four placements under Lane budgets and placements do not change, and the top's registers at the lane pins are held within 40 ps (5% of 800 ps) of each lane's boundary mean.

The scan chains keep their ports and clocks. Their lengths, polarities and flop order are in the netlist of release 1.2.

The layout of both levels may use SLVT cells, up to the specification's 25% of each level's cells, and flops and clock buffers stay LVT. SLVT cells leak more than LVT cells, so the block's leakage rises with their share. In release 1.2 SLVT is 7.9% of the lane's cells and 13.5% of the top's, and it leaks 0.018 mW a lane and 0.032 mW in the top at TT.

Power is recorded over the frame of the workload at 800 ps, from 20,545 to 22,861 ns, and no goal bounds it. The testbench keeps its block period of 327 cycles, which at 800 ps is 261.6 ns against the modem's 290.9 ns, so the frame figures are an upper bound on the block's power in traffic at 1.25 GHz. They rest on the typical-only SRAM views and are estimates. Over the frame a lane draws 45.34 mW and the block 208.72 mW (``runs/power.rst``). The split of the drop limit and the SRAM figures of the drop analysis do not change, and the two levels' drops add up to 1.028% on ``VDD`` and 1.583% on ``VSS`` at frame power.

Release 1.3
-----------

Release 1.3 is release 1.2 with spare cells in the base layers of both levels, so that a later logic fix can be made in the metal and via layers alone. Its ports, pins, pin order, outline, channels, lane placements, clocks, port budgets and behaviour at the ports are release 1.2's, and everything said above of release 1.2 holds for it. The sign-off of each spares level holds ports, pins, pin order and outline to the ECO'd database of release 1.0. Both levels are built again from synthesis, so the chip's tree must balance against the Liberty views of release 1.3.

Spare pool
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells a cluster
     - Spare cells
     - Flops and their clock
     - Reach
   * - ``fde_lane``
     - 13
     - 21: 3 ``INVx2``, 2 ``BUFx2``, 2 each of ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, 1 each of ``XOR2x1``, ``XNOR2x1``, ``TIELOx1``, ``TIEHIx1``, 4 ``SDFHx1``
     - 273, 1.4% of the placed cells
     - 52, all on ``clk``
     - every placed cell within 25.1 um of a complete cluster
   * - ``minke_fde``
     - 45
     - 14: 2 ``INVx2``, 2 ``BUFx2``, 1 each of ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``, ``TIELOx1``, ``TIEHIx1``, 2 ``SDFHx1``
     - 630, 4.5% of the placed cells
     - 90: 18 on ``axi_clk`` in the register file's 9 clusters, 72 on ``clk``
     - every placed cell within 26.1 um of a complete cluster

Every spare cell is RVT (``_ASAP7_75t_R``). Cells are named ``spare_NN_CLOCK_TYPE_K`` (cluster, clock, type, index), for example ``spare_07_axi_clk_nand2_0``, and each cluster's tie nets ``spare_NN_CLOCK_low`` and ``spare_NN_CLOCK_high``. The reach is the largest distance (Manhattan) from a placed cell, fill, decap and taps left out, to the farthest member of its nearest complete cluster. ``runs/fde_lane_spares_pool.txt`` and ``runs/minke_fde_spares_pool.txt`` give every cluster's clock, centre and spread, as the spare check reported them on the final databases.

Every input of a spare gate and every data, scan and enable input of a spare flop is tied to its own cluster's tie cell (NAND2, AOI21, XOR2, inverters, buffers and flops low, NOR2, OAI21 and XNOR2 high). Spare outputs are open. The spare flops have no reset and are in no scan chain, and each is clocked from the ungated tree of its cluster's clock: in the lane as a sink of the tree, at the top through a clock buffer of its cluster's own beside the nearest leaf. Spare gates and tie cells are dont_touch in the databases. The spare flops are not. A spare flop's ``QN`` toggles only at its first clock edge, so the pool adds only its flops' clock power and its leakage (``runs/power.rst``).

Metal-only changes
~~~~~~~~~~~~~~~~~~

- The base layers must not change: every device layer and M1, which holds the cells' own wiring and their pins. No cell, spare, fill, decap or tap cell may move, resize or be swapped, since each is part of the base.
- The change may use V1 and M2 to M5 in a lane and V1 and M2 to M7 at the top, within each level's routing layers. The power grid (the M1 and M2 rails, the straps above them and the top's M8 and M9 mesh) stays as it is.
- A spare gate's dont_touch must be cleared before it is reconnected, since the database refuses to reconnect a dont_touch instance. Its inputs are taken off the tie net and wired to the fix's nets, and its output, open until then, drives the new load.
- A spare flop's data, scan enable and scan input are taken off the tie net. Used as a register it keeps its clock, so no clock net changes, and it joins a chain of its own clock by metal: its ``SI`` takes the ``QN`` of a flop of that chain, and the next flop's ``SI`` takes the spare's ``QN``, with ``SE`` on the level's ``scan_en``. The kit's scan flop has only an inverted output, so this changes the chain's length by one and flips its polarity after the spare, and the test patterns must be written again. The register file's spare flops are on ``axi_clk`` and join chain 18 alone.
- The changed layers are routed incrementally on the final database, with every cell held in place, and the level is signed off again with its configuration.

The spares cost little at the boundary. The lane's starting utilization is 54.15% before the spares, as in release 1.2, and the spares add half a point. The figures of both spares levels, from the clean ``make signoff`` of release 1.3, are in the README's table of targets and in ``runs/spares.rst``.

Release 1.4
-----------

Release 1.4 is release 1.3's top with two additions to its registers, made in the metal and via layers alone. Its ports, pins, pin order, outline, lanes, clocks, port budgets and every base layer are release 1.3's, and so is the lane, which keeps its database and views. What a chip built on release 1.3 must change is its V1, M2, V2, M3, V3 and M4 masks in the block's area, six masks, and every other mask stays. The top's views of release 1.4 replace those of release 1.3, and the lane's views are release 1.3's.

Registers
~~~~~~~~~

==============  ========  =================================================================================
Register        Address   Change
==============  ========  =================================================================================
``STATUS``      0x0010    bit 5 ``DEC_PARTIAL``, sticky, write 1 to clear, reset by the core reset
``REVISION``    0x0024    new, read only, 0x0000_0104; a write gets ``OKAY`` and changes nothing
==============  ========  =================================================================================

Releases 1.0 to 1.3 read ``STATUS[5]`` as 0 and answer an access to 0x0024 with ``SLVERR``, so software tells release 1.4 and later by ``REVISION``. Addresses from 0x0028 up stay unlisted. The rules of both are in the Minke-FDE interface specification, section Change after release 1.3.

Spares used and the pool left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change took 57 of the top's 630 spare cells, in 13 of its 45 clusters: 47 gates of its logic, 3 buffers that repeat the set term from the estimator to the west strip, 5 buffers for hold, and 2 flops. The flag is ``spare_07_clk_flop_1`` on ``clk``, in chain 16 after ``u_bin_dist.ref_wr_error``, which makes chain 16 701 flops long. The clear bit is ``spare_09_axi_clk_flop_1`` on ``axi_clk``, in chain 18 after ``u_axi_regs.ctrl_step[1]``. ``make spares-check-metal`` lists every used spare with its nets. The scan patterns of chains 16 and 18 must be written again, since each gained a flop and flipped its polarity after it.

Clusters 0, 5, 6, 7, 8, 9, 11, 12, 14, 16, 19 and 31 lack at least one gate type now, and cluster 23, which gave one buffer, remains complete. The 33 complete clusters leave the north-west corner, where the register file and the top of the west strip lie, up to 86.6 um from a complete cluster. A later change there can still use the types that those clusters keep (flops, XOR2, buffers and inverters in most), or gates of complete clusters further away at a cost in wire.

Rules of this change
~~~~~~~~~~~~~~~~~~~~

- The change is drawn in V1 to V3 and M2 to M4. M1, which holds the cells' own wiring and pins, and M5 to M9 with V4 to V8, which hold the grid and the lane-crossing buses, are release 1.3's. A V1 via of the change lands inside its M1 pin, so the merged M1 is unchanged (``make metal-masks``).
- A net that the change joins is routed again on M2 to M4, so every such net had no wiring above M4. The change read each signal from a copy of it that met this, and left every other net, clock nets included, as it was (``make metal-held-nets``).
- The record of the change, with its failures, is ``runs/metal.rst``.

Release 1.5
-----------

Release 1.5 changes no layout, netlist or constraint of a released level. It delivers the timing views of every release written again from each level's sign-off extraction, for three contexts, and judges them against flat timing of the layout (``make views-check``). The chip takes release 1.4's block, whose views are those in ``build/handoff/metal``.

Views by context
~~~~~~~~~~~~~~~~

Each view and its SDC are written in the same context, one corner a session. Every comparison of a view with the layout reads the same SDC on both sides.

===========  =====================================================  ======================  =================================================================
Context      Constraints                                            ``scan_en``             The Liberty models
===========  =====================================================  ======================  =================================================================
``func``     the mode's, at 800 and 1600 ps from release 1.2 on     held at 0               every functional arc at the ports, with the block's clock insertion in each
``shift``    both clocks at 10 ns, budgets of 4.0 ns at the top     held at 1                the scan paths from ``scan_in`` and to ``scan_out``, and the functional arcs that stay timed
``scan_en``  ``shift`` with the enable free, budgeted at 4.0 ns     timed against ``clk``    the same, and the setup and hold of ``scan_en`` at the flops and clock gates
             against ``clk`` and, added, ``axi_clk``                and ``axi_clk``
===========  =====================================================  ======================  =================================================================

No view models the paths inside the block, and only the ``scan_en`` views have arcs from ``scan_en``. Each data input's ``capacitance`` and the upper bound of its rise and fall capacitance ranges are the whole routed net. The lower bound, which early timing reads, is the effective load that the hand-off constraints' driving cell (``BUFx4_ASAP7_75t_R``) sees on the routed net, that is, the lumped load that gives that cell its delay on the net: the wire's resistance shields part of a long net, and a lumped pin of the whole net would time the driver late and hold optimistic. The clock pins carry the whole net in both bounds. The lane's views use the lane's constraints of the same context (5.5 ns of the 10 ns period for the top in ``shift`` and ``scan_en``). Each clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path``: the earliest early and the latest late latency of every clock sink of the level, its SRAM clock pins included, with the constraints' 5% on-chip variation. The top's bounds include the lanes' registers.

Which mean the budgets count from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SDC of the top counts its budgets from the mean ``clk`` arrival of the top's own registers, as the top's sign-off does, and not from the mean of every register of the block, which the lanes' registers dominate. The two differ as follows in release 1.4's block (the view check's reference lines, clean run of release 1.5):

======  ================  =====================  ==========
Corner  Top's own mean    Every register, flat   Difference
======  ================  =====================  ==========
SS      395.0 ps          382.9 ps               -12.1 ps
TT      276.8 ps          273.4 ps               -3.4 ps
FF      209.8 ps          211.3 ps               +1.5 ps
======  ================  =====================  ==========

Accuracy
~~~~~~~~

The view check times each lane view in the top that holds it, port by port, edge by edge and copy by copy, and each view at its own boundary as a single instance, against flat timing of both levels' sign-off netlists and extractions, at SS, TT and FF. In release 1.4's block the lane views read every lane pin within +1.2 and -8.5 ps of flat timing (the pessimistic extreme on ``scan_en`` in its own context, within +1.2 and -1.6 ps on every other pin), and their clock insertion within 4.1 ps of the mean and 0.1 ps of the bounds. The top's views read every port within +3.1 and -7.5 ps, and the clock bounds within 3.2 ps. One item misses the check's bars and is open (``signoff/pending``): the midpoint of the top's clock tree bounds lies up to 44.4 ps after the mean register arrival, because a few late sinks set the latest bound, so a tree builder that balances to that midpoint would clock the block late. The inputs' early capacitance is exact for the hand-off driving cell only. With ``BUFx2_ASAP7_75t_R`` and ``BUFx12f_ASAP7_75t_R`` in its place on every input, the fast grade's functional view at SS read every data port within +2.7 and -13.3 ps and within +3.8 and -5.7 ps of flat timing: a weaker driver reads hold pessimistic at the long input nets (``scan_in[16]``), and a stronger one stays within the check's bars. No other driver, grade or corner was timed so. The record is ``runs/views.rst``.

Release 1.6
-----------

Release 1.6 is release 1.4's block in a smaller outline, as the levels ``fde_lane_compact`` and ``minke_fde_compact``, built from synthesis at 888.9 ps with a spare pool at both levels. Its hand-off is ``build/handoff/compact`` (``make handoff`` after ``make signoff``), with every view of the list at the top of these notes.

What stays
~~~~~~~~~~

- The function is release 1.4's: the RTL is the fast RTL with release 1.4's patch, ``REVISION`` reads 0x0000_0104 and ``STATUS[5]`` is ``DEC_PARTIAL``. The registers and the behaviour at every port are those of the interface specification.
- The ports, their order, their edges and layers, the port budgets, the clocks at 888.9 and 1777.8 ps, the modes and the lane budgets are release 1.0's, and the tables above hold for them. The sign-off of each compact level holds its ports and pin order to release 1.4's top and release 1.3's lane.
- The lanes' placement (R0, MY, MX and R180), their pin clusters facing the cross, the keep-out of 40 x 30 um at the middle of the north edge with its 5 um halo, and the layers are release 1.0's.

What the chip takes again
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, every pin position, the bump map and every view change, so the chip's floorplan, its power connection and its timing must read release 1.6's files.

=================  ================================================================
Item               Release 1.6
=================  ================================================================
Top                240.192 x 192.24 um (46,175 um^2), 1.2494:1
Lane               96.768 x 69.12 um, 1.4:1, 65.4% starting utilization
Keep-out           x 100.096 to 140.096 um, y 162.24 to 192.24 um, halo 5 um
West pins          99 on M4, y 84.972 to 89.676 um, between the reference SRAMs
South pins         235 on M5, x 19.788 to 139.980 um, in two groups as before
East pins          130 on M4, y 72.636 to 85.020 um
Feed points        24 pads a rail, 16 um, on a 50 um lattice a rail centred on the die
=================  ================================================================

The guard-interval SRAM stands at the die's south-west corner (0 to 84 um) and the CEF SRAM 6.72 um above it (90.72 to 174.72 um), both in MY, and the rx pins enter in the gap between them. The vertical channel runs from x = 127.44 to 139.128 um and the horizontal one from y = 73.44 to 84.24 um.

========  ==========  =================  ================  ========  ====================
Instance  Position    Orientation (DEF)  Origin x, y (um)  Pin edge  Pins in the top (um)
========  ==========  =================  ================  ========  ====================
u_lane0   north-west  R0 (N)             30.672, 84.24     south     x 79.308 to 126.060
u_lane1   north-east  MY (FN)            139.128, 84.24    south     x 140.508 to 187.260
u_lane2   south-west  MX (FS)            30.672, 4.32      north     x 79.308 to 126.060
u_lane3   south-east  R180 (S)           139.128, 4.32     north     x 140.508 to 187.260
========  ==========  =================  ================  ========  ====================

The 140 lane pins keep their order on M5 along the lane's south edge, from x = 48.636 to 95.388 um in the lane's own coordinates, 0.252 um inside the half of the edge nearest the vertical channel.

The feed points are ``signoff/minke_fde_compact_bumps.toml``, given as points on the M9 straps under each pad. Release 1.0's lattice would have put 21 pads a rail on this die, left its south-east corner 46.6 um from a ``VSS`` pad's straps, and moved a ``VDD`` pad for the keep-out to 12.4 um from a ``VSS`` pad, so that the two pads overlap. The compact lattice keeps the 50 um pitch a rail, every point of the die lies within 29.9 um of a pad's contact points, and no two pads come closer than 4 um edge to edge.

Timing
~~~~~~

The mean register arrivals that the hand-off SDC counts from are 355.8, 250.1 and 190.5 ps on ``clk`` and 346.4, 253.6 and 198.9 ps on ``axi_clk`` at SS, TT and FF. The top's tree keeps every top sink within the lanes' band of register arrivals at each corner, so the midpoint of the top's clock tree bounds lies within 3.6 ps of the mean of every register of the block, and the view check passes at both compact levels. Every register of the block is clocked 6.7 to 9.9 ps after the top's own mean (the reference difference, by corner from FF to SS).

The compact lane's ``scan_en`` context states a minimum enable delay of 140 ps at the lane's pins. The compact top gives at least 146.6 ps, and a chip that uses the lane alone must give it as much.

Spares
~~~~~~

The pool is release 1.3's by type and rule. The lane holds 11 clusters (231 cells, 1.2% of the placed cells), every placed cell within 24.3 um of a complete cluster. The top holds 44 clusters (616 cells, 4.8%), within 28.2 um, and its spare flops are sinks of the top's clock tree, balanced with the registers around them, rather than hung after it on buffers of their own. The lane has no ECO room, since the ECO is in its RTL.

Open items
----------

The sign-off's list of open items holds two rows. Release 1.4's frozen check cannot judge its M1 mask under the change's new V1 vias, and the project's mask comparison stands in (Release 1.4). The view check misses its bar on the midpoint of the tops' clock tree bounds (Release 1.5). These weaknesses remain, each with its record in ``runs/``:

- Two mutants of the top and seven of the lane survive, each shown not to reach a port (design review rows 18 and 19).
- The lane's own DRC drew 65 of its 88 windows in eight draws; the windows over its SRAM columns were never drawn, and the top's draws covered 50 windows over lane SRAMs without a marker of a judged rule.
- Hold at FF across the lane boundary rests in part on flat timing, which reads +13.3 ps.
- The ECO's floor reads "1/64 of full scale" with the unit channel as full scale (design review row 21).
- The sign-off command's timer reads each output budget against the late arrival of its reference register, with no credit for the common clock path. The layout tool and flat timing read the early arrival with the credit, about 45 ps less slack at SS on the lanes' scan outputs at the top, and pass. The hand-off SDC states the budgets at the clock ports and avoids the question.
- The released lanes need at least 13 ps of minimum delay on ``scan_en`` from the top (fast and spares lanes at FF), which every top gives with at least 151.7 ps to spare; their budgets do not state it. The compact lane's constraints state 140 ps (Release 1.6).
