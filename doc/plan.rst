Minke-FDE plan
==============

Minke-FDE equalizes one spatial stream of the modem. A 1024-bin received spectrum arrives as 256 beats of four bins, and bin b goes to lane b mod 4. For each bin a lane takes one LMS step on the bin's channel estimate, using block n's stored received bin and block n's decision, and then equalizes the same bin of block n+2 with the MMSE coefficient of the new estimate. Every bin takes the same number of cycles from the received-spectrum port to the equalized-output port.

We build two levels. ``fde_lane`` is the hardened partition, placed four times as ``u_lane0`` to ``u_lane3``. ``minke_fde`` is the top, which holds the AXI4-Lite register file, bin distribution and collection, the noise-variance estimator and the two reference memories. The same two names are used for the modules, the sign-off configurations, the limits files and the build folders.

What is seen at the ports and registers, bit for bit and edge for edge, is given in the Minke-FDE interface specification. This plan gives the structure, the sizes and the budgets, and shows how each is derived.

Clocks
------

===========  =======================  ==============================================
Clock        Period                   Domain
===========  =======================  ==============================================
``clk``      888.889 ps (1.125 GHz)   lanes, datapath, reference memories, estimator
``axi_clk``  1777.778 ps (562.5 MHz)  AXI4-Lite slave and register file
===========  =======================  ==============================================

``axi_clk`` is divided from the same source as ``clk`` and phase-aligned by the chip's clock controller, so every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. Paths between the domains are therefore timed as ordinary synchronous paths and need no synchronizer. In both directions the tightest pair of edges is one ``clk`` period apart, so every crossing path has 888.889 ps less the uncertainty.

The core learns the phase of ``axi_clk`` from a flop that toggles on every ``axi_clk`` edge and is sampled by ``clk``. We never sample ``axi_clk`` itself as data, because its edges coincide with the sampling edges. A signal from the AXI side is seen on two consecutive ``clk`` edges, so the core acts on the first one only. A one-cycle event of the core that the AXI side must see is held until the AXI side has sampled it.

Resets
------

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and ``axi_rst_n`` to ``axi_clk``. ASAP7 scan flops have no asynchronous reset, so no flop in the design has one. Each reset is registered at its port and distributed through a pipelined tree. ``rst_n`` reaches the core's leaves in four stages and ``axi_rst_n`` the AXI side's in two. The lanes take their reset from leaves of the top's tree, and the top's port valids are released from a leaf of the same depth, so the top and the lanes leave reset on the same edge and a block can start in the first cycle after reset.

Each domain also registers the other domain's leaf reset and uses it to clear its half of every handshake between them. Every valid, first, bank and state flop takes the reset directly, so one cycle of reset at the leaves clears the pipelines. What sets the minimum length is the handshake, because the other domain must see the reset and answer before the reset ends.

=============  ================================================================  =============
Reset          Must last while                                                   Cycles
=============  ================================================================  =============
``rst_n``      the AXI side samples the core reset at its next ``axi_clk`` edge  2 ``clk``
``rst_n``      the AXI side drops its request and the core sees it low           2 ``clk``
``rst_n``      total needed                                                      4 ``clk``
``axi_rst_n``  the core samples the AXI reset at its next ``clk`` edge           1 ``clk``
``axi_rst_n``  the core drops its acknowledge and the AXI side sees it low       2 ``clk``
``axi_rst_n``  total needed, 3 ``clk``                                           2 ``axi_clk``
=============  ================================================================  =============

The minimum lengths and the edges at which each domain is in reset are stated in the Minke-FDE interface specification, section Resets. They are 16 ``clk`` cycles and 8 ``axi_clk`` cycles, four times what the table needs.

Modes
-----

There are two modes. In ``func``, ``scan_en`` is 0 and the clocks run at the periods above. In ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz). Scan chains never mix clock domains, so no lockup latch is needed.

Lane pipeline
-------------

Per bin, a lane reads its estimate H and block n's received bin and forms the error against the decision X = D + G, where the top adds the guard-interval reference G. It updates H with the step 2^-k and writes the new estimate to the other bank. It then equalizes block n+2's bin with conj(H') / (abs(H')^2 + noise variance) through a reciprocal. The exact arithmetic is in the Minke-FDE interface specification, section Arithmetic. The estimate has ``EST_WIDTH`` bits each for I and Q, within the accepted range of 12 to 16. The first synthesis of the lane (SS corner, LVT and RVT cells) gave these counts:

=========  ======  =========  ============
EST_WIDTH  Cells   Registers  Area (um^2)
=========  ======  =========  ============
12         15,222  1,968      3,806
14         16,527  2,064      3,966
16         17,781  2,168      4,135
=========  ======  =========  ============

Every width lies well below the estimate of about 25,000 cells a lane, so we set ``EST_WIDTH`` to 16, which comes nearest. The lane is about 7,200 cells smaller than estimated, and the cell area is about 0.23 um^2 a cell rather than 0.12. We neither pad the lane nor cut its function to reach the estimate.

The register stages are counted from the received-spectrum port. The register of cycle c loads c-1 edges after the port register has sampled the beat.

=====  =====  ================================================================================
Cycle  Level  Work
=====  =====  ================================================================================
1      top    rx and dec port registers, bin counter
2      lane   lane input register, and the top reads the guard-interval SRAM
3      lane   SRAM read of H and the stored bin, write of the new bin, and the top registers X
4      lane   SRAM outputs and X registered
5-6    lane   H X, complex multiply
7      lane   error e, start of abs(e)^2
8-9    lane   e conj(X) shifted by k, and abs(e)^2 into the lane's output register
10     lane   H' with saturation, written to the other estimate bank
11-12  lane   conj(H') Y beside abs(H')^2 + noise variance
13-17  lane   reciprocal: normalize, seed table, one Newton step
18-19  lane   Z, complex times real
20     lane   exponent shift
21     lane   rounding to 14 bits, into the lane output register
22     top    collection and eq port register
=====  =====  ================================================================================

That is 22 cycles against the specification's limit of 28. If placed timing needs it, each of the four multiply groups (cycles 5-6, 8-9, 11-12 and 18-19) may take a third stage, which gives 26. The last two cycles stay in reserve for the ECO.

There is no feedback path inside a block, because a bin's estimate is read and written once per block in different banks. The long paths are the arithmetic stages, and we cut them in the RTL until placed slack at SS is within 5% of the period.

The block period is 327 cycles and a block takes 256, which leaves 71 cycles between blocks. The minimum gap of the interface specification (section Short blocks and short gaps) must exceed the estimate write distance (from the read at cycle 3 to the write at cycle 10, seven cycles, nine with third stages in the first two multiply groups), the noise estimator's update after the last error, and a read-modify-write of a reference word.

Memories
--------

========================  ===================  ==========  ================================================
Instance                  Macro                Count       Use
========================  ===================  ==========  ================================================
lane estimate banks       ``fakeram7_256x32``  2 per lane  H of 256 bins, read one bank and write the other
lane received banks       ``fakeram7_256x32``  3 per lane  received bins of the last three blocks
guard-interval reference  ``fakeram_256x128``  1 in top    G, four bins a word, read in every data beat
CEF reference             ``fakeram_256x128``  1 in top    R, same format, read in CEF blocks
========================  ===================  ==========  ================================================

That is 20 + 2 = 22 SRAMs. Every SRAM is single-port and sits behind a wrapper (``fde_sram_256x32``, ``fde_sram_256x128``). Each SRAM makes at most one access a beat. The estimate banks swap at each ``rx_first``, and the received banks rotate so that block n+2 is written while block n is read. An AXI access to a reference memory is a level request and acknowledge between the domains, granted only between blocks, so a block never sees two versions of a reference.

The SRAM views are typical-only. The slow-corner analysis takes their clock-to-output at 1.45 times the typical 218 ps, which is 316 ps. The factor is the ratio of the kit's SS and TT cell delays. The read stage (cycle 3 to the register of cycle 4) then has 888.9 - 27 - 316 = 546 ps for the wire and the register's setup. Their setup and hold times of 50 ps are typical figures as well, and every SRAM input gets room for about five hold buffers. These figures are estimates, since they rest on the typical-only model.

Top units
---------

- ``fde_axi_regs`` holds the AXI4-Lite slave, control, status and per-block statistics.
- ``fde_bin_dist`` holds the port registers, the bin counter, the reference reads, X = D + G per lane and the CEF select.
- ``fde_nvar_est`` sums the four lanes' squared errors and updates the noise variance only when every bin of a block gave an error.
- ``fde_collect`` gathers the four 28-bit lane outputs and ``eq_nvar`` into the east port register.

Port budgets
------------

Every input is registered in the top's first stage and every output comes from a top register. Budgets count from the mean clock arrival at the port registers, and the setup uncertainty is 27 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Outside delay
     - Left inside
   * - Received spectrum
     - ``rx_*``
     - west
     - ``clk``
     - 400 ps in
     - 461.9 ps
   * - Decision spectrum
     - ``dec_*``
     - south
     - ``clk``
     - 480 ps in
     - 381.9 ps
   * - Equalized spectrum
     - ``eq_*``
     - east
     - ``clk``
     - 400 ps out
     - 461.9 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - south
     - ``axi_clk``
     - 800 ps in and out
     - 950.8 ps
   * - Core reset
     - ``rst_n``
     - south
     - ``clk``
     - 400 ps in
     - 461.9 ps
   * - AXI reset
     - ``axi_rst_n``
     - south
     - ``axi_clk``
     - 400 ps in
     - 1350.8 ps
   * - Every port in ``shift``
     - all
     - as above
     - both
     - 4.0 ns in and out
     - 5.973 ns

The figure left inside is the period less the outside delay and the uncertainty, before the 5% derates. It covers the input buffer, the wire and the register's setup (or its clock-to-output, for an output). ``scan_en`` is held at 0 in ``func``.

Lane boundary
-------------

===============  =======================================================================  =========  =====
Group            Ports                                                                    Direction  Cycle
===============  =======================================================================  =========  =====
Received bin     ``rx_valid``, ``rx_first``, ``rx_cef``, ``rx_data[23:0]``                in         2
Control          ``cfg_step[3:0]``, ``cfg_nvar[15:0]``, ``cfg_update_en``, ``cfg_eq_en``  in         3
Decision bin     ``ref_valid``, ``ref_data[31:0]`` (X, or R in a CEF block)               in         4
Squared error    ``err_valid``, ``err_sq[15:0]``                                          out        9
Equalized bin    ``eq_valid``, ``eq_first``, ``eq_data[27:0]``                            out        21
Clock and reset  ``clk``, ``rst_n``                                                       in
Scan             ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``                         in, out
===============  =======================================================================  =========  =====

That is 129 data pins and 11 others, 140 in all. The cycle is the register that captures an input, or drives an output, at the lane pin. The edges are given in the Minke-FDE interface specification, section Partition boundary.

Every lane input is captured by a register at the pin and every lane output comes from a register. The lane budgets give the top 55% of the period and the lane 45%, counted from the mean clock arrival of the lane's registers.

=========  ==================  ========================================================================
Share      Time at 888.889 ps  Covers
=========  ==================  ========================================================================
top, 55%   488.9 ps            clock-to-output or setup of the top register, up to about 160 um of wire
lane, 45%  400.0 ps            27 ps of uncertainty and 373 ps from pin to register or register to pin
=========  ==================  ========================================================================

The lane's constraints set 488.9 ps of outside delay on every data port, in and out, and the same split of 10 ns in ``shift``. The top's clock tree balances the top's registers to the lanes' register arrival (the lane's internal insertion delay, read from its timing view), not to the lanes' clock pins. The longest net between a top register and a lane pin runs from the west strip to the far end of an east lane's pin cluster. Flat timing across both levels, from the extracted netlists, checks the split.

Clock skew between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both shares of a boundary path count from one reference, the mean clock arrival of the lane's registers, so the split holds only while the top's registers at the lane pins are clocked close to that mean. A top register clocked s late takes s from the top's 488.9 ps on the paths that it launches into the lane, and needs s more minimum delay on the paths that it captures from the lane. An early one does the reverse.

Each level's sign-off holds that level's port registers within 5% of the period of their mean clock arrival, at every corner. On a boundary path only the lane's register is a port register of its level, and the top's sign-off sees the lane through its timing view, so neither holds the top's register to the lane's mean. We hold it to the same window. Every top register that drives a lane input or captures a lane output must be clocked within 44.4 ps (5% of 888.9 ps) of the mean arrival of that lane's boundary registers, at SS and at FF. The boundary registers are the lane's registers at its pins, since those are the ones on the boundary paths. The clock and scan pins are not counted, because the scan paths carry data only in ``shift``.

The window fits the margins of the budgets:

- Setup. At the edge of the window the top keeps 444.5 ps for its clock-to-output and wire, and the lane's share does not change. The 27 ps of setup uncertainty stays in the lane's share and is not spent on skew.
- Hold. The budgets allow 0 ps of minimum delay outside the lane, in and out, counted from the mean. A skew on the hold side is therefore covered only by the launching flop's clock-to-output and the wire. The kit's LVT and RVT scan flops take at least 51.0 ps from clock to output at SS and 26.8 ps at FF, or 48.4 ps and 25.5 ps with the 5% early derate. At SS this covers the window, and at FF a little over half of it. Hold across the boundary at FF rests on the 15 ps of hold margin to which both levels are repaired, and on flat timing, which times every boundary path with its real clock arrivals.

Lane floorplan
--------------

The lane outline is set on a grid of 0.432 um in width (eight sites, twelve M3 tracks, nine M5 tracks) and 2.16 um in height (eight rows, four rail pairs, 45 M4 tracks). Every mirrored copy then keeps its pins on track and its rails on matching rows. The outline is held to 1.40:1 within 1% and to 54% starting utilization within half a point. Starting utilization counts the cells of the synthesized netlist with scan flops swapped in, before taps and repair, and the SRAMs, over the core area.

================  ============  =================================================================
Quantity          Value         Derivation
================  ============  =================================================================
Cell area         3,000 um^2    estimate, 25,000 cells of about 0.12 um^2
SRAM area         1,755.6 um^2  five 8.36 x 42 um
Core area at 54%  8,806.7 um^2  (3,000 + 1,755.6) / 0.54
Height            79.92 um      37 x 2.16, nearest sqrt(8,806.7 / 1.4) = 79.31
Width             111.024 um    257 x 0.432, the only width at this height within both tolerances
Ratio             1.389         0.8% below 1.4
Utilization       53.6%         4,755.6 / (111.024 x 79.92)
================  ============  =================================================================

Only the first row changes when the first synthesis gives the measured cell area, and the rest follows by the same steps. At the estimate the exact 1.4:1 outline on the grid, 111.888 x 79.92 um, gives 53.2%, which is outside half a point, so the narrower width is taken. At a height of 79.92 um the rule holds for cell areas from 2,991 to 3,155 um^2, and the estimate lies 9 um^2 above the lower end.

The first synthesis at ``EST_WIDTH`` 16 gave a smaller cell area than the estimate, and the flow derives the outline from it by the same steps. When no outline on the grid meets both tolerances, the flow grows the core margin by whole rows. The lane as built, from its whole sign-off run at commit 8cff237:

====================  =================================  ========================================
Quantity              Value                              Note
====================  =================================  ========================================
Die                   106.704 x 75.6 um (8,066.8 um^2)   247 x 0.432 by 35 x 2.16, ratio 1.411
Core                  7,887.2 um^2
Cells                 17,358 synthesized, 19,506 placed  taps, fill and decaps not counted
Starting utilization  54.47%                             from the outline, within half a point
====================  =================================  ========================================

Inside a lane, the pins lie on the long edge that faces the horizontal channel and cluster at the end nearest the vertical channel. At one pin every 0.192 um (four M5 tracks) the 140 pins take 27 um of the 111 um edge. The five SRAMs stand in a row along the opposite edge, each with its pin channel and room for about five hold buffers an input. Data flows from the pins out to the SRAMs and the arithmetic flows back toward the pins, so the lane's input and output registers sit beside the pin cluster.

Top floorplan
-------------

The four lanes form a 2x2 cluster. The rest of the top lies in two strips along the die edges, a north strip that holds the PLL keep-out and a west strip that holds the reference SRAMs. Lane origins lie on the same 0.432 x 2.16 um grid as the lane outline, so each channel is the widest multiple of its grid step that stays within the specification's 12 um.

==================  ===================  ===========================================================
Quantity            Value                Derivation
==================  ===================  ===========================================================
Vertical channel    11.664 um            27 x 0.432
Horizontal channel  10.80 um             5 x 2.16
Cluster             233.712 x 170.64 um  2 x 111.024 + 11.664 by 2 x 79.92 + 10.80
South, east margin  4.32 um              keeps edge pins and their buffers clear of the lanes
North strip         38.88 um             30 (keep-out) + 5 (halo) + 2 (margin) = 37, up to 18 x 2.16
Die height          213.84 um            4.32 + 170.64 + 38.88
Die width           267.408 um           1.25 x 213.84 = 267.30, up to 619 x 0.432
Ratio               1.2505               within 0.05% of 1.25
West strip          29.376 um            267.408 - 233.712 - 4.32
Die area            57,183 um^2
==================  ===================  ===========================================================

On the lane as built the top's die is 256.608 x 205.2 um (52,656 um^2, ratio 1.2505), with a vertical channel of 11.688 um (the mirrored copies move 0.024 um so that their pins land on M5 tracks) and a horizontal channel of 10.80 um, as measured by the floorplan check on the placed top. The tables above keep the derivation at the planned lane size.

The die height does not depend on the lane width. A new lane width moves only the cluster width and the west strip, which must keep at least 16.72 um for the reference SRAMs and about 10 um for their pin channel and the input registers.

========  ==========  ===========  ================  ====================
Instance  Position    Orientation  Origin x, y (um)  Pin cluster
========  ==========  ===========  ================  ====================
u_lane0   north-west  R0           29.376, 95.04     south edge, east end
u_lane1   north-east  MY           152.064, 95.04    south edge, west end
u_lane2   south-west  MX           29.376, 4.32      north edge, east end
u_lane3   south-east  R180         152.064, 4.32     north edge, west end
========  ==========  ===========  ================  ====================

The origin is the lower-left corner of the placed outline. The four pin clusters meet at the centre of the cross (146.232, 89.64), at the same distance from the top's logic, so one set of lane port budgets serves all four placements, mirrored ones included.

- The PLL keep-out is 40 x 30 um at the middle of the north edge (x 113.704 to 153.704, y 183.84 to 213.84). Nothing is placed or routed there, and no grid shape comes within its 5 um halo (x 108.704 to 158.704, y from 178.84). The north lanes' top edges lie at y = 174.96, 3.88 um below the halo.
- The north strip holds the AXI slave, the register file and the noise estimator, on either side of the keep-out.
- The west strip holds the two 16.72 x 84 um reference SRAMs stacked, guard interval at the south end and CEF above, in MY so that their pins face the cluster across their own pin channel. It also holds the rx and dec port registers and the X adders.
- The eq port registers lie in the east mouth of the horizontal channel.

The requirements estimate the top at about 10,000 cells. Its first synthesis gave about 5,900 (1,590 um^2 placed), so its white space lies in the strips and not between the lanes. The rx and X buses run from the west strip along the horizontal channel and over the west lanes on M6 to the cross, and the equalized buses run from the cross to the east edge.

=====  =========================================================  ====  ===============================================
Edge   Ports                                                      Pins  Where
=====  =========================================================  ====  ===============================================
West   ``rx_*``                                                   99    level with the horizontal channel
South  ``dec_*``                                                  82    below the west strip
South  ``s_axi_*`` (110), clocks and resets (4), ``scan_*`` (39)  153   around the south mouth of the vertical channel
East   ``eq_*``, ``eq_nvar``                                      130   around the east mouth of the horizontal channel
North  none                                                       0
=====  =========================================================  ====  ===============================================

That is 464 pins. Every group fits on its part of the edge at one pin every two tracks of its layer.

Power
-----

The lane grid uses M1 and M2 rails and M5 straps 2.7 um apart for each net, with its supply pins on those M5 straps. Over each SRAM the M5 straps of each rail are at most 4.18 um apart, half the width of a 256x32, so that every SRAM's M4 supply bars are crossed by at least two straps of each rail. Each crossing gets one via whose M4 pad lies inside the 96 nm bar, so that the pad is legal also where the SRAM's pin shapes are not drawn (the top's view of the lane).

The top's own areas have M5 straps too, and over each reference SRAM a macro grid adds 0.216 um M5 straps of each net every 1.08 um, so that each 16.7 um supply bar takes current from a via every 1.08 um. The top has M6 and M7 straps over the whole die and an M8 and M9 mesh. No grid shape comes within 5 um of the keep-out.

The lanes draw about nine tenths of the top's current (39 mW a lane in the top's workload, about 6.9 uA/um^2 over a lane) through their M5 pins. The top's M6 straps, 0.576 um wide and 5.4 um apart for each net, cross every M5 pin of their net once every 5.4 um along it. Each M6 strap then collects the current of a 5.4 um band, 37 uA for each um of its length. Fed from M7 straps P apart, a segment drops i r P^2 / 8, with r = 0.38 / 0.576 = 0.66 ohm/um, which is 0.36 mV at P = 10.8 um and 0.09 mV at 5.4 um. We take P = 5.4 um, the M6 pitch, for 0.64 um M7 straps, the widest that the kit allows, so that the M6 and M7 part of the path stays near a tenth of a millivolt and the drop is set by the bumps and the mesh. The floorplan check holds every lane's pins to an M6 crossing and an M7 strap of their net at most 5.4 um apart.

The static drop limit of 3% per rail is split between the levels, since their drops add. The drop is analyzed at the typical corner, 0.7 V. The first split was 1% for the lane and 2% for the top. The lane's first sign-off read 0.19% on each rail, so the specification's split is now:

=============  =====  =======  ============================================
Level          Share  Drop     Fed at
=============  =====  =======  ============================================
``fde_lane``   0.5%   3.5 mV   its M5 supply pins
``minke_fde``  2.5%   17.5 mV  the bump pads on M9
Sum            3%     21 mV    held by ``make targets`` rail by rail
=============  =====  =======  ============================================

The bump map is ours to design. Each rail has 16 um pads, 50 um apart in both directions, so one pad of each rail for every 50 x 50 um, on a checkerboard with the other rail's: the pads of both rails form one lattice 35.36 um (50 / sqrt 2) apart, alternating by rail. Every point inside the lattice then lies within 35.36 um of a pad centre of each rail, and the lattice's first column at x = 4 um puts pads of both rails over the west strip. A pad that would touch the keep-out moves to its nearest side. That gives 24 pads a rail. A pad feeds every M9 strap of its net under it, four or five of them, which sign-off reads as points 4 um apart along each strap (``scripts/bump_map.py``). The SRAMs draw 4 mW for each 256x32 and 9 mW for each 256x128, so 20 mW in each lane and 18 mW in the top. In the top's analysis each lane copy is loaded with its own total power (SRAMs, cells and clock tree) from the top's workload, so the M6 to M9 grid carries the lanes' current as well as the top's. A lane without a load fails the analysis.

Scan and clock gating
---------------------

Every flop is a scan flop. Scan ports are declared in the RTL with outputs tied low and are stitched by location after the first global placement.

==============  ===========  =======================================  =============
Chains          Clock        Ports                                    Flops at most
==============  ===========  =======================================  =============
4 in each lane  ``clk``      ``scan_in[4i+j]``, ``scan_out[4i+j]``    700
2 in the top    ``clk``      ``scan_in[17:16]``, ``scan_out[17:16]``  700
1 in the top    ``axi_clk``  ``scan_in[18]``, ``scan_out[18]``        700
==============  ===========  =======================================  =============

Chain j of ``u_lane`` i uses index 4i + j. A load takes at most 700 x 10 ns = 7.0 us at 100 MHz. The bound holds while a lane has at most 2,800 flops, the top's ``clk`` logic 1,400 and its ``axi_clk`` logic 700, which the first synthesis checks. Equivalence with the RTL holds ``scan_en`` at 0 and leaves the scan outputs out, the testbench does not judge them, and a shift simulation through every chain covers them.

Clock gates (``fde_clock_gate``, an ICG with its test enable on ``scan_en``) gate the data registers of each lane stage by the valid of the beat that the stage captures, the port registers by their valids, and the register file by its write enables. Every gate enable is ORed with its domain's reset, so that synchronous resets load. Valid, first, bank and state flops stay on ungated clocks. In ``shift`` every gate is open.

Provision for the ECO
---------------------

The ECO adds a floor of 1/64 of full scale on the denominator and saturation of the equalized output. Both lie after the estimate write, so they change neither the estimates nor the noise estimator. The RTL keeps the stage that feeds the reciprocal (cycle 12 into cycle 13) and the output stage of cycle 20 light, with at least 150 ps of placed slack each. The floorplan leaves those two groups below the lane's average density, so that the new cells can be placed while at least 97% of the lane's instances stay where they are. The frozen lane has 21,004 instances besides its fill cells, so at most 630 of them may move or be removed. The outline and pins do not change, and the two spare latency cycles remain if a stage must be added.

Risks
-----

- The arithmetic between five macros must meet 1.125 GHz at SS 0.63 V with scan, clock gating, 5% OCV and 27 ps of uncertainty. The stage table leaves six cycles of room.
- The SRAM views are typical-only, so every figure that rests on their timing is an estimate.
- The lane outline is chosen on a coarse grid. Cell areas from 2,895 to 2,991 um^2 and from 3,156 to 3,253 um^2 have no outline on it within both tolerances.

RTL freeze
----------

The RTL is frozen at commit 32854e8, after the first whole sign-off run of each level, with the lane outline at 106.704 x 75.6 um (8,066.8 um^2) and the top's die at 256.608 x 205.2 um (52,656.0 um^2). Later RTL changes need a reason from a report, a review or a failing test.

ECO
---

The ECO floors the MMSE denominator at 1/64 of full scale and saturates the equalized output, with the arithmetic of the Minke-FDE interface specification, section Change after the ECO. Full scale is the unit channel, ``|H'|^2 = 1``, so the floor is ``|H'|^2 = 1/64``, 18 dB under unit gain, and the noise term alone reaches it at the reset noise variance (0x40). Both changes lie in ``fde_lane`` after the estimate write, so the four copies take them with the lane's new netlist, and the estimates, the errors and the noise estimator do not change. The latency stays at 22 cycles, and the two reserve cycles are not used.

The frozen RTL, testbench and scripts stay as they are, and make still rebuilds the frozen databases from them. The ECO's changes are patches that make applies to copies under ``build/eco``:

==================  ===============================================================
Patch               Change
==================  ===============================================================
``eco/rtl.patch``   floor in ``fde_lane_reciprocal``, saturation in ``fde_lane_equalizer``
``eco/tb.patch``    the testbench's model takes the ECO rules, and a deep-fade run
==================  ===============================================================

The model needs no patch. It gives the ECO's rules with its ``eco`` option and the frozen design's without it.

Floor
~~~~~

We apply the floor in the reciprocal's first stage (cycle 13), to keep it off the adder of cycle 12. den has 2W = 32 bits, so a den below the floor of 2^18 has 14 or more leading zeros, which holds exactly when its bits 31 to 18 are all 0. The test reads those bits of den, beside the normalizer, and not the normalizer's count, which settles later. A floored den loads the mantissa register with 0 (m = 2^15) and the count with 13, which is the floor normalized. The seed table, the Newton step and the exponent shift of cycle 18 are unchanged. Since the count never exceeds 13 after the floor, its bit 4 is constant 0 from ``leading_13`` to ``leading_17``, and synthesis may remove those five flops.

The frozen rule that turns a zero sum into 1 (``zero_11``) is kept. The floor covers it, and removing it would only move more of the routed lane.

Saturation
~~~~~~~~~~

Cycle 20 scales M r1 to a = floor(M r1 / 2^(p + 16 - W)), and cycle 21 rounds it to Z = floor((a + 1) / 2). The frozen RTL kept 15 bits of a and so wrapped. With the floor, den is at least ``max(|H'|^2, 2^(2W - 14))``, ``|M| <= |H'| |Y|`` and r1 is at most ``2^(16 + p) / den`` times ``1 + 2^-15``, so ``|a| <= 128 |Y| (1 + 2^-15)``, at most 370,739 for a 12-bit Y (``|Y| <= 2048 sqrt(2)``). An estimate of (357, 367), just under the floor, with Y = (-2048, -2048) gives a = -370,683. So a needs 20 bits, and 19 do not hold it.

Cycle 21 has no reserved slack. With the clamps there, the first version of the patch made it the lane's worst path (-75 ps at SS before repair, +6.3 ps after, in the layout ECO's report). Cycle 20 is one of the two stages that the frozen lane keeps light for the ECO, so the clamps act there and cycle 21 stays as it was:

- The shifter of cycle 20 forms all 20 bits of a.
- The component clamps high for a >= 16383, which is ``!a[19] & (a[18:14] != 0 | &a[13:0])``.
- It clamps low for a < -16384, which is ``a[19] & !(&a[18:14])``. Z falls below -8192 only for a <= -16386, but at a = -16385 the rounding gives -8192 as well, so the low bits need no test.
- ``scaled_r_20`` and ``scaled_i_20`` keep their 15 bits and load 0x3FFE on a high clamp, 0x4000 on a low one and the 15 low bits of a otherwise. The frozen rounding of cycle 21 turns 0x3FFE into 0x1FFF and 0x4000 into 0x2000.

The model's tests check the clamp and the rounding against ``sat(floor((a + 1) / 2), 14)`` for every 20-bit a.

==============================================  ====================================================
Register                                        Change
==============================================  ====================================================
``u_reciprocal.mantissa_13``, ``leading_13``    load the floor when den is below 2^18
``u_reciprocal.leading_13`` to ``leading_17``   bit 4 is constant 0
``scaled_r_20``, ``scaled_i_20``                clamped
==============================================  ====================================================

Every other register keeps its name, width and function, ``eq_data`` included, and no register is added. The new logic is the five upper bits of the shifter of cycle 20, the clamp tests, and the muxes in front of the mantissa, count and scaled registers.

A trial of the layout ECO on this logic, run with the project's ECO flow at commit 608cacf in a build folder of its own, patched 50 registers and added 177 cells, removed 18, resized 3 and moved none (99.91% unmoved). The patched lane routed at +8.8 ps of setup before repair, where the first version gave -63.3 ps, and only hold needed repair. In the final report of that trial (SS, extracted) the worst path is +8.6 ps into ``scaled_i_20``.

Verification
~~~~~~~~~~~~

The testbench of the ECO'd copy is the frozen one with ``eco/tb.patch``. Its model floors and saturates, its model run compares the outputs with ``expect_eco.hex``, which the vector generator writes from the same stimulus through the model's ``eco`` option, and it has a tenth run, ``deepfade``. That run seeds and tracks eight kinds of bin, by bin mod 8, in the channel's scale of 1024, in which the floor is 128:

- 0, a null, and 1, a deep fade of 1 to 30;
- 2, a channel that halves at every data block after the preamble, which the estimate follows down through the floor;
- 3, a channel of 124 to 132, so that ``|H'|^2`` lies on either side of the floor;
- 4 and 5, a guard-interval reference of 1,100 on one component, with the channel below the floor (64 to 119) and above it (140 to 399), so that Z passes 14 bits;
- 6, the usual channel of 400 to 1,399;
- 7, a channel at the floor near 45 degrees with full-scale interference in data blocks, so that a passes 2^18 in both components.

A first frame, a CEF block and six data blocks, runs with ``NVAR_INIT`` at 0 and ``STEP`` at 0. A second frame, a CEF block and four data blocks, runs its first two data blocks at ``NVAR_INIT`` 0x3F, whose noise term lies just under the floor, and its last two at 0x40, whose noise term equals it. A third frame runs without noise, with ``UPDATE_EN`` and ``NVAR_INIT`` at 0, and seeds every bin with exactly H' = (512, 0), so that den is the floor itself. Its data block steps each component of Y through 121 to 136 and -136 to -121. There a = floor(512 Y 65535 / 2^18), which is 16,383 at Y = 128, the smallest a that clamps high, and -16,512 at Y = -129. The run fails if fewer than 1,000 output bins are floored or fewer than 100 saturate.

``make eco-rtl`` writes the copies, ``make eco-sim`` runs every testbench run on the ECO'd copy, ``make eco-deepfade`` the deep-fade run, and ``make eco-deepfade-frozen`` the same run of the ECO'd testbench on the frozen RTL, which passes only when that run fails on the equalized bins and on nothing else.

The design descriptions ``eco/design.json`` (top) and ``eco/fde_lane.json`` (lane) name the copies under ``build/eco``, so ``make eco-rtl`` must run before the sign-off command reads them. Paths in a description are taken from the project's root, and the sign-off's design check accepts built files there.

The runs on the ECO'd copy at commit 6ff963b:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make model-test``
     - passes
   * - ``make eco-sim`` (the simulator)
     - all ten runs pass
   * - ``make eco-deepfade``
     - passes, with 3,172 output bins floored and 2,016 saturated
   * - ``make eco-deepfade-frozen``
     - the run fails on the frozen RTL as it must, in 2,146 output beats and nothing else
   * - ``deepfade`` and ``model`` runs of the ECO'd testbench on the first version of the patch (``eco/rtl.patch`` at commit e0b447d), in the simulator
     - both fail, in 2,812 and 923 output beats
   * - sign-off ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` on ``signoff/minke_fde_eco.toml``
     - pass: every run, latency 22 cycles, 4 bins a cycle, 99.5% of lines and 98.7% of branches, 29 of 30 mutants and 19 of 20 in control logic caught
   * - sign-off ``lock``, ``design``, ``bench`` on ``signoff/fde_lane_eco.toml``
     - pass

The sign-off's bench runs in another simulator, whose random draws differ, so its deep-fade figures are not the ones above. The two surviving mutants (a reset term stuck at 0 in the enables of ``u_update.u_gate_8`` and ``u_gate_cfg``) lie outside the ECO's logic and survive in the frozen design's own run as well. Of the ECO's own logic one mutant was drawn, the low clamp of the Q component held at 0, and it was caught. The ECO flow below was first run on the previous patch (commit 4e0addf); on this one the clean ``make signoff`` at commit 73a4ecd gave SIGNOFF PASS for the ECO'd lane and top.

ECO flow
~~~~~~~~

The ECO is a stage of its own on the frozen lane's routed database, and it rebuilds nothing of the frozen levels. ``make fde_lane-eco`` runs it in ``build/fde_lane_eco``, and each step reruns only when the content of what it reads changes:

- The frozen lane's synthesis runs once more and writes how it built each operator. Its netlist must equal the frozen lane's byte for byte, or the step fails.
- The patched copy is synthesized with the frozen script and settings, and with its operators built as those choices say, so that unchanged operators keep the structure that the routed lane has. This netlist is the source of the patch.
- One layout session on the frozen ``6_final.odb`` finds the registers whose next state changed, by simulating both netlists on shared random words, and copies in only the logic that the routed lane lacks. New flops take the scan twin of their master and join the shortest scan chains.
- The new and resized cells are placed with every other cell locked, the nets whose pins or cells changed are routed again incrementally, and repair runs only where the patch misses the frozen lane's margins. The lane is then filled again.
- The final report, the GDS and the timing view of each corner follow as for the frozen lane.
- The same patch, without placement, fences or scan, is applied to the frozen lane's synthesized netlist and written to ``build/fde_lane_eco/synth_patched``. That netlist is the sign-off's synthesis netlist of the ECO'd lane, because it holds the frozen gates of every operator that the ECO leaves alone, as the routed lane does, while synthesis may build one of them another way. ``make fde_lane-eco-equivalence`` proves it against the ECO'd RTL.

The top keeps its routed database as frozen. ``make minke_fde-eco`` merges its GDS again with the ECO'd lane's, and ``make minke_fde-eco-check`` holds its DEF and netlist to the frozen top's byte for byte, which the sign-off's frozen check cannot do on an equal copy.

Each ECO'd level has its own sign-off configuration with the locked limits and a frozen table against the frozen databases, and the lane's holds at least 97% of its instances unmoved. The project's own checks run on the ECO'd levels as on the frozen ones (``flat-timing-eco``, ``clock-skew-eco``, ``scan-shift-lane-eco``, ``scan-shift-top-eco``, ``xprop-eco`` and ``targets-eco``), and the timing and target checks read the whole sign-off runs of both ECO'd levels. ``make fde_lane-eco-picture`` draws the ECO'd lane with the added and resized cells marked.

On the patch of commit 4e0addf the stage leaves 99.76% of the lane's cells unmoved, with 209 added, 49 removed and 5 resized, and the lane's sign-off reads +14.1 ps of setup and +12.4 ps of hold. Compared with the ECO'd synthesis, the equiv check failed there on 45 registers of three multiply-adds that synthesis no longer built as the frozen run did. Compared with the patched frozen synthesis, it passes on that patch and on the patch of commit 608cacf. The run record Physical ECO of fde_lane has the figures.

Release 1.1: memory clock gating
--------------------------------

Release 1.1 clocks each SRAM through a clock gate that its chip enable opens, so that a macro sees a clock edge only in a cycle in which it is accessed. The change lies in the two SRAM wrappers and in the clock trees of both levels. Ports, registers, arithmetic and latency stay as the ECO left them, and the gated block takes the place of release 1.0's ECO'd block (commit 73a4ecd) in the chip.

Power of release 1.0
~~~~~~~~~~~~~~~~~~~~

Over the frame of the workload (see Power window and goals below), release 1.0 draws about 221 mW, 47.8 mW in each lane and about 30 mW in the top's logic and reference memories. A lane's power divides as follows:

====================  ========
Part                  Power
====================  ========
Five SRAMs            35.8 mW
Clock tree            1.6 mW
Registers             4.1 mW
Combinational logic   6.3 mW
Total                 47.8 mW
====================  ========

Of the SRAMs' 35.8 mW, 20 mW is the fixed 4 mW a macro that the Minke-FDE requirements give for the drop analysis (section Physical requirements), and no change of the design can reduce it. Another 15.1 mW is clock-pin energy. The SRAM views charge 2 x 1.345 pJ in every cycle, whether or not the macro is enabled, which is 3.03 mW a macro at 1.125 GHz, and release 1.0 clocks every SRAM in every cycle. In the top, 18 mW is the fixed figure of the two reference SRAMs and 6.1 mW is their clock pins. The fixed figures make up 98 mW of the block's 221 mW.

Over the 2893 cycles of the frame, each estimate bank is enabled in 2304 cycles (each beat of the nine blocks) and each received bank in 1536 (two beats of three). The CEF reference is read only in the CEF block, and the guard-interval reference only in beats that use a decision. Most SRAM clock edges therefore fall in cycles in which the macro does nothing.

Clock gate in the wrapper
~~~~~~~~~~~~~~~~~~~~~~~~~

``fde_sram_256x32`` and ``fde_sram_256x128`` each gain a ``scan_en`` input and a clock gate (``fde_clock_gate``, instance ``u_gate``) between ``clk`` and the macro's clock pin. The gate is enabled by ``ce_in``, and its test enable is ``scan_en``, which opens every SRAM gate in ``shift``. ``fde_lane`` and ``minke_fde`` connect ``scan_en`` to their wrappers, and nothing else in the RTL changes.

The macro model already holds its contents and output in a cycle without ``ce_in``, and every SRAM output is registered in the cycle after its read, so a missing edge changes no result. The register gates have their enables ORed with the reset, but the SRAM gates do not need this, because a macro has no reset state to load. A reset drops ``ce_in`` and the gate enable together.

Because the gate is in the RTL, equivalence finds it in both the RTL and the netlist and compares it as an enable. For the same reason, equivalence cannot see a macro that is clocked past its gate, since ``ce_in`` alone still makes that macro hold. The report step below covers that case.

Leaf buffer
~~~~~~~~~~~

An ICGx1 that drives the 25 fF clock pin of a macro gives about 330 ps of transition at SS, above both the clock slew limit of sign-off and the 227 ps of the SRAM view. Each gate therefore drives its macro through a leaf buffer. The buffer is not in the RTL, and the clock-tree hooks of the layout add it:

- In the lane, the hook that runs before clock tree synthesis places a ``BUFx6f_ASAP7_75t_L`` at each macro's clock pin, 1 um outside the macro edge nearest the pin. The buffer and its net are marked don't-touch, because the tree builder otherwise rebuilds cells that were put in by hand. The tree then balances the macro behind its buffer.
- At the top, the hook that runs after clock tree synthesis inserts a copy of a nearby register's leaf buffer between the gate and the macro pin (see Top clock trees).

Enable timing and balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock tree synthesis balances each gated SRAM clock pin with the registers that launch the memory's address and data and capture its output. The read stages then keep the budget derived under Memories, and SRAM input hold at FF is met without hold buffers in the pin channels.

The gate samples its enable at its own clock arrival, which leads the macro's by the delay of the gate and the leaf buffer. In the lane the gates lead the registers by up to 174 ps. The worst ``ce_in`` path of the release 1.0 lane has +225 ps of setup slack at SS, which leaves an estimated +30 ps at the gate. Where an enable falls short, it must be taken from the stage before.

Top clock trees
~~~~~~~~~~~~~~~

The top's tree builder puts macros and hardened blocks on one tree, balanced to the lanes' internal insertion delay, which would clock the reference SRAMs far ahead of the registers that they read into. Release 1.0 therefore takes the reference SRAM clock pins off the clock net before the tree is built and gives each one a leaf beside a register afterwards. In release 1.1 the macro pin hangs on its gate's output, and the hooks move the gate instead:

#. Before clock tree synthesis, the clock input of each reference SRAM's gate is taken off the clock net. The macro pin stays on the gate, so the macro cannot be clocked past it.
#. After the tree is built, the hook finds the nearest register that ``clk`` reaches through buffers alone and joins the gate's clock input to the tree one level above that register's leaf. The gate then stands where a tree buffer would.
#. A copy of that register's leaf buffer is inserted between the gate and the macro pin and marked don't-touch, and the SRAM is clocked with the registers beside it. It gets a separate leaf because its clock pin loads about forty times as much as a flop's and would slow a shared leaf past the clock slew limit.
#. The hook then runs release 1.0's clock repair (the ``axi_clk`` delay, the port budgets, the balance and the hold margin at the input ports). Its SRAM step finds nothing left to move.

The tracing that finds the clock port behind a net passes through clock gates as well as buffers and inverters.

Report step
~~~~~~~~~~~

``scripts/check_sram_clocks.py`` reads the final netlist of a gated level and traces every SRAM clock pin back to ``clk`` through buffers, inverters and clock gates. It fails in any of these cases:

- The netlist does not hold the expected number of SRAMs (five ``fakeram7_256x32`` in the lane, two ``fakeram_256x128`` in the top).
- A clock pin does not reach ``clk``, or reaches it without passing a clock gate.
- The gate drives another sink besides the macro pin.
- Two SRAMs share a gate.

``make sram-clocks-gated`` runs the step on the final netlists of both gated levels. ``make sram-clocks-gated-case`` connects the clock pin of ``g_received[1].u_sram.u_macro`` in the gated lane to its gate's clock input, and passes only when the step fails on that SRAM and passes the other four.

Building beside release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is a derivative, built beside release 1.0. ``rtl/``, ``tb/`` and ``eco/`` stay as they are, and make still rebuilds the frozen design and its ECO. ``make gated-rtl`` writes the gated RTL to ``build/gated`` by applying ``gated/rtl.patch`` to the ECO'd copy under ``build/eco``, as the ECO applies its patches, and writes it again when the digest of the ECO'd copy or of the patch changes. The testbench is the ECO'd testbench (``tb/`` with the ECO's testbench patch) with its ten runs. The modules keep their names, and each level has a name and files of its own:

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top
   * - Level
     - ``fde_lane_gated``
     - ``minke_fde_gated``
   * - Design description
     - ``gated/fde_lane.json``
     - ``gated/design.json``
   * - Sign-off configuration
     - ``signoff/fde_lane_gated.toml``
     - ``signoff/minke_fde_gated.toml``
   * - Limits
     - ``signoff/fde_lane_gated.limits.toml``
     - ``signoff/minke_fde_gated.limits.toml``
   * - Layout settings, besides release 1.0's
     - ``flow/fde_lane_gated/config.mk``
     - ``flow/minke_fde_gated/config.mk``
   * - Build folder
     - ``build/fde_lane_gated``
     - ``build/minke_fde_gated``
   * - [frozen] start
     - ECO'd lane, ``build/fde_lane_eco``
     - ECO'd top, ``build/minke_fde_eco``

The design descriptions name the copies under ``build/gated``, so ``make gated-rtl`` must run before the sign-off command reads them.

Both levels are built again from synthesis with release 1.0's scripts and settings for synthesis, floorplan, grid, placement and routing. The gated settings add the clock-tree hooks, and in the lane the outline and a hold margin of 10 ps at the registers that capture input ports (``LANE_PORT_HOLD_MARGIN``), in the flow's repair only. The gated top reads the gated lane's views and GDS. The [frozen] table of each configuration starts from the level's ECO'd database of release 1.0 and keeps ports, pins, pin order and outline, so that the gated block drops into the same place in the chip. For that reason the lane takes release 1.0's outline (106.704 x 75.6 um) from ``LANE_OUTLINE`` in its settings, instead of deriving it from the cell area.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``make gated-function``
     - lock, design, bench, coverage and mutants of ``minke_fde_gated``, in CI
   * - ``make fde_lane_gated-place``, ``-cts``, ``-grt``, ``-final``
     - the lane's flow to each stage, with ``-report``, ``-check`` and ``-picture-routed`` as for release 1.0
   * - ``make minke_fde_gated-place``, ``-cts``, ``-grt``, ``-final``
     - the top's flow, likewise
   * - ``make signoff-fde_lane_gated``, ``signoff-minke_fde_gated``
     - the whole sign-off run of each level, in ``build/signoff``
   * - ``make sram-clocks-gated``, ``sram-clocks-gated-case``
     - the report step on both levels, and its failing case
   * - ``make scan-shift-lane-gated``, ``scan-shift-top-gated``
     - scan shift through every chain
   * - ``make xprop-gated``
     - the four-state reset check on the gated RTL
   * - ``make flat-timing-gated``, ``clock-skew-gated``
     - flat timing and clock skew across both gated levels
   * - ``make targets-gated``
     - the targets that the sign-off command does not measure

``make signoff`` rebuilds release 1.0, frozen and after the ECO, and then the gated levels, and runs the sign-off and the checks above on each. The sign-off's lock check holds all six configurations to the locked limits.

Power window and goals
~~~~~~~~~~~~~~~~~~~~~~

Power is judged over the frame of the workload, not over the whole run. The workload spends about 20 us on resets, register set-up and loading the reference memories over AXI, and only its last 2.6 us on the frame, which is a CEF block and eight data blocks. The window runs from the first received beat of the CEF block (22,828.9 ns) to the last equalized beat (25,400.5 ns), 2893 cycles. The gated limits files are release 1.0's with this window (``power.from_ns = 22828.0``, ``power.to_ns = 25401.0``) and a goal on ``power_mw``. Release 1.0's limits files do not change, because the ungated lane would fail the lane goal.

The saving of a macro is its clock-pin power times the share of cycles in which it is not enabled:

========================  ==========  ===================  ============
SRAM                      Count       Enabled share        Saving each
========================  ==========  ===================  ============
Estimate bank             2 a lane    0.796 (2304 cycles)  0.62 mW
Received bank             3 a lane    0.531 (1536 cycles)  1.42 mW
CEF reference             1 in top    about 0.09           about 2.7 mW
Guard-interval reference  1 in top    about 0.7            about 0.9 mW
========================  ==========  ===================  ============

A lane saves 5.5 mW and the top without its lanes 3.6 mW:

==================  ============  =============  ======================================
Figure              Release 1.0   Expected       Goal
==================  ============  =============  ======================================
Lane                47.8 mW       about 42.3 mW  at most 43.5 mW (``fde_lane_gated``)
Top without lanes   about 30 mW   about 26.4 mW
Block               about 221 mW  about 196 mW   at most 200.0 mW (``minke_fde_gated``)
==================  ============  =============  ======================================

The top's figure counts each lane copy with the power of the gated lane's run. The lane goal fails a lane that has lost the gates of both estimate banks (about 43.6 mW). The top's goal cannot show the top's half of the change, since a top whose two reference gates are both bypassed still reads about 199 mW. At the top it is the report step that shows every SRAM clock gated, and the power record of the gated levels lists each SRAM macro's power beside its enabled share.

The window also raises the current of the drop analysis above the average of the whole run. We expect about 0.23% in the lane and 1.29% on the top's ``VSS``, 1.52% in all against 3%, within the split of section Power.

Every power and drop figure of this section rests on the typical-only SRAM views and is an estimate. The figures measured on the gated levels go into the power record.

What stays the same
~~~~~~~~~~~~~~~~~~~

- The interface specification, the model and the testbench are those of the ECO.
- Outline, pins, pin order, port budgets and channels are release 1.0's.
- Latency stays at 22 cycles and throughput at four bins a cycle.
- The timing targets, the SLVT share and the split of the drop limit do not change.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The gated lane's synthesized cells hold the ECO's logic and the five gates, which release 1.0's lane took in by a layout ECO after its start. At the default synthesis effort they fill 54.98% of the frozen core at the first placement, where the floorplan check reads the starting utilization, 0.48 points above the half-point window around 54% set under Lane floorplan. The outline cannot grow without leaving release 1.0's place in the chip. The gated lane is therefore synthesized at high effort, which gives 53.92%. Release 1.0's lane keeps the default effort and its netlist.

Release 1.2: 1.25 GHz speed grade
---------------------------------

Release 1.2 is a faster grade of the gated block of release 1.1 (commit eeb5b4a). It runs ``clk`` at 800 ps (1.25 GHz) and ``axi_clk`` at 1600 ps (625 MHz), and it keeps release 1.1's ports, pins, pin order, outline, channels and lane placements. Every port sees the same values in the same cycles as in release 1.1, so the fast block takes release 1.1's place in the chip. Release 1.1 uses no SLVT cell. The speed comes from SLVT cells in the repair after placement, from two RTL changes that move no port cycle, and from a repair stage at the top that takes back surplus hold buffers.

Clocks and modes
~~~~~~~~~~~~~~~~

===========  ===================  ===============
Clock        ``func``             ``shift``
===========  ===================  ===============
``clk``      800.0 ps (1.25 GHz)  10 ns (100 MHz)
``axi_clk``  1600.0 ps (625 MHz)  10 ns (100 MHz)
===========  ===================  ===============

``axi_clk`` is still divided from the source of ``clk`` and phase-aligned by the chip's clock controller, so every crossing path is timed in one ``clk`` period, 800 ps less the uncertainty. The uncertainty (27 ps setup, 8 ps hold), the 5% derates and the SRAM read derate do not change. The functional constraints of the fast levels (``constraints/fde_lane_fast_func.sdc`` and ``constraints/minke_fde_fast_func.sdc``) differ from release 1.0's only in the clock periods and, in the lane, in the top's share of the boundary. Shift mode uses release 1.0's shift constraints.

The fast design runs the locked testbench of the ECO, in which ``LATENCY`` is 22, so no register stage can be added between ports. Logic may move between the existing stages, and arithmetic may be restructured, as long as every port keeps its values and cycles.

Lane port budgets
~~~~~~~~~~~~~~~~~

The split of section Lane boundary holds at 800 ps and still counts from the mean clock arrival of the lane's registers.

=========  ===========  ========  ==========================================================================
Share      888.889 ps   800 ps    Covers
=========  ===========  ========  ==========================================================================
top, 55%   488.9 ps     440.0 ps  clock-to-output or setup of the top register, and the wire
lane, 45%  400.0 ps     360.0 ps  27 ps of uncertainty and 333 ps from pin to register or register to pin
=========  ===========  ========  ==========================================================================

The lane's constraints set 440.0 ps of outside delay on every data port, in and out, with a minimum of 0. In ``shift`` the split stays at 5.5 ns of the 10 ns period.

Lane reset at the pin
~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1 the lane's ``rst_n`` pin drives the reset term of every clock gate's enable without a register between them. A gate sits above its branch of the clock tree, so its clock leads the mean arrival of the lane's registers by about 182 ps, and it samples its enable about 65 ps before its own clock edge. The path from the pin to a gate enable therefore has the lane's share less the lead, the gate's setup and the uncertainty:

- At 888.9 ps it has 400 - 182 - 65 - 27 = 126 ps, of which release 1.0's lane used 116 ps.
- At 800 ps it has 360 - 182 - 65 - 27 = 86 ps, which is 30 ps short.

The fast lane registers ``rst_n`` at its pin (``u_reset_pin``, a ``fde_reset_stage``), and every reset term inside the lane takes that register's output. The pin then needs one register's setup within the lane's 360 ps, like every other lane input, and the path from the register to the gate enables has a whole period, 800 - 182 - 65 - 27 = 526 ps less the register's clock-to-output.

The register delays the lane's reset by a cycle, so the top's lane branch is one stage shorter. The lanes take the third stage of the core reset tree (``core_stage3_rst_n``) and register it at their pins as their fourth, where release 1.1's lanes took a leaf of the fourth stage. The lanes and the top's port valids therefore still leave reset on the same edge (the Minke-FDE design review, row 10), and the reset edges and minimum lengths of the interface specification do not change.

Top port budgets
~~~~~~~~~~~~~~~~

The outside delays belong to the neighbours and do not scale with the block's clock, so the fast top keeps the specification's figures. Every ``clk`` port then keeps 88.9 ps less inside than at 888.9 ps, and every ``axi_clk`` port 177.8 ps less.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Left inside at 888.9 ps
     - Left inside at 800 ps
   * - Received spectrum
     - ``clk``
     - 400 ps in
     - 461.9 ps
     - 373.0 ps
   * - Decision spectrum
     - ``clk``
     - 480 ps in
     - 381.9 ps
     - 293.0 ps
   * - Equalized spectrum
     - ``clk``
     - 400 ps out
     - 461.9 ps
     - 373.0 ps
   * - AXI4-Lite
     - ``axi_clk``
     - 800 ps in and out
     - 950.8 ps
     - 773.0 ps
   * - Core reset
     - ``clk``
     - 400 ps in
     - 461.9 ps
     - 373.0 ps
   * - AXI reset
     - ``axi_clk``
     - 400 ps in
     - 1350.8 ps
     - 1173.0 ps
   * - Every port in ``shift``
     - both
     - 4.0 ns in and out
     - 5.973 ns
     - 5.973 ns

As under Port budgets, the figure left inside is the period less the outside delay and the uncertainty. The ``dec_*`` paths, with the largest outside delay, keep the least, 293 ps for the input buffer, the wire from the south edge and the port register's setup.

RTL changes
~~~~~~~~~~~

The fast RTL is the gated RTL with ``fast/rtl.patch`` applied to a copy.

=================  ==============================================================================================
Module             Change
=================  ==============================================================================================
``fde_lane``       ``rst_n`` registered at the pin in ``u_reset_pin``, and every reset term on its output
``minke_fde``      the lanes take ``core_stage3_rst_n``, and the leaf stage of the core reset tree drops from eight outputs to four
``fde_bin_dist``   the reference engine captures the AXI write's word, data and strobes in ``merge_word``, ``merge_data`` and ``merge_strb`` at ``start_write``, and the merge a cycle later uses them
``fde_nvar_est``   the state update multiplies the mean by INV_POW a nibble at a time (``product``), and the stage after adds the four products where it added two
=================  ==============================================================================================

In release 1.1 the merge of a 32-bit AXI write into its 128-bit reference word starts at the AXI side's registers. The path from those registers through the merge into the CEF memory's ``wd_in`` therefore crosses from ``axi_clk`` to ``clk`` and has one ``clk`` period. The fast top takes the write's word, data and strobes into ``clk`` registers as the write starts, and the merge, its row and its memory select in the next cycle read those registers. The level request holds the AXI side's values until the write is acknowledged, so the copies equal them for the whole write and no port cycle moves. The change adds 48 flops to the top.

The noise estimator's state update multiplied the block's mean by the high and the low byte of INV_POW in one stage and added the two products in the next. At 800 ps the 16 x 8 multiplies missed by up to 18 ps at SS in one build of the top. The fast RTL forms four 16 x 4 products in that stage and adds them in the next, rounding the low byte's product down before the last add exactly as before, so ``inst`` carries the same value in the same cycle. The change adds 16 flops to the top.

The guard-interval read stays in cycle 2. Its address, its enable and the reference engine's window depend on ``rx_first``, ``dec_valid`` and whether a block is open, which are known only from the port registers. A read a cycle earlier on a predicted bin counter takes the wrong row after a short block, and the engine's row after a reference write just before ``rx_first`` (design review, row 29). The stage was to be recovered in the layout instead, with SLVT cells on the saturating adder and, where that fell short, the guard-interval SRAM's gate clocked up to about 20 ps earlier. The SLVT cells of the repair were enough (the SRAM stages of the fast top in the run record), so the gate stays where release 1.1's hook puts it.

No register is duplicated for fanout in the RTL. The repair after placement does that, for the reason given under Starting utilization below.

Hold repair at the top
~~~~~~~~~~~~~~~~~~~~~~

Hold at FF does not change with the period, but the setup room of the port paths does. The top's hold repair at global route overshoots on the ``dec_data`` paths (run record Gated lane and top, release 1.1), and at 800 ps the overshoot can exceed the setup that those paths keep. The fast top's global route therefore ends with a take-back step. In the logic between each received or decision port and its registers, it removes a hold buffer where the paths through it have under 40 ps of setup and keep at least 10 ps of hold in the flow's constraints without it. The flow gives port registers 10 ps more hold uncertainty than sign-off, so that aim is 20 ps at sign-off. The step takes one buffer from a port's logic a round, on fresh timing, until none qualifies, and prints each buffer that it takes with its slacks.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The lane keeps its frozen outline, and its starting utilization must stay at 54% within half a point.

======================  ============  ===============================================
Quantity                Value         Derivation
======================  ============  ===============================================
Core                    7,887.2 um^2  frozen lane outline
One point               78.9 um^2     7,887.2 / 100
Ceiling                 54.5%         54% and half a point
Release 1.1's lane      53.92%        at its first placement
Room                    45.7 um^2     (54.5 - 53.92) x 78.87
Room in scan flops      about 125     ``SDFHx1`` at 1.35 x 0.27 = 0.3645 um^2
======================  ============  ===============================================

Synthesis sizes the netlist for the clock that it reads, and in release 1.1 the synthesis settings alone moved the figure by 1.06 points. The fast lane is therefore synthesized exactly as release 1.1's lane is, to the 888.9 ps constraints (``constraints/fde_lane_func.sdc``) at high effort, with the ECO stages' synthesis margin kept, since the lane came out larger without it. The floorplan's repair, which sizes the netlist before the first placement, also reads the synthesis constraints, and the 800 ps constraints take over once the floorplan is built. The starting utilization counts the synthesized cells, so the cells that the repair adds after placement do not count against it, and fanout is duplicated there. Every flop that the RTL adds to the lane counts against the room, the reset register at the pin included.

The top has no utilization target and is synthesized to its 800 ps constraints.

Threshold voltage
~~~~~~~~~~~~~~~~~

The fast settings of both levels offer SLVT cells to the repair (``ASAP7_USE_VT`` set to LVT, RVT and SLVT). Synthesis keeps LVT and RVT. LVT stays first in the list, so flops and clock buffers remain LVT. The repair swaps cells to SLVT on every path that is short when it runs, and many of those paths have slack to spare once the lane is routed. After global route the fast lane therefore puts every SLVT cell back to its LVT twin, most slack first, wherever the setup slack through it and the lane's worst slack stay above 25 ps in the flow's estimate. The twins share the footprint and pins, so no wire moves. Clock tree cells are left alone.

The specification's limit is at most 25% SLVT cells at each level. The share is counted on the final netlist of each level, over the standard cells of its final DEF without fill, taps and decaps, by the SLVT check of ``scripts/check_targets.py``. The top's DEF holds the lanes as macros, so each lane's cells count in the lane's own figure. SLVT cells leak more than LVT cells, and that leakage is part of the measured power.

Clock skew
~~~~~~~~~~

The window of section Clock skew between the levels is 5% of the period, which is 40.0 ps at 800 ps. At its edge the top keeps 440.0 - 40.0 = 400.0 ps for its clock-to-output and wire on a path into a lane. On the hold side the flops' derated clock-to-output of 48.4 ps at SS covers the window, and 25.5 ps at FF covers about two thirds of it. Hold across the boundary at FF therefore still rests on the hold margin of the repair and on flat timing.

Power window
~~~~~~~~~~~~

The locked testbench runs the same cycles at 800 ps, so every instant of the workload is 800 / 888.889 = 0.9 times release 1.1's. The frame, a CEF block and eight data blocks, lies from the first received CEF beat at 20,546.0 ns to the last equalized beat at 22,860.4 ns, the same 2,893 cycles. The fast limits files take the window from 20,545.0 to 22,861.0 ns and set no goal on power, so power is recorded and not bounded.

A block of the modem is 1024 samples at 3.52 Gsps, 290.9 ns, which is 327 cycles at 1.125 GHz and 363.6 cycles at 1.25 GHz. The testbench keeps its block period of 327 cycles, 261.6 ns at 800 ps, so in the frame the blocks come about 11% more often than the modem sends them (363.6 / 327 = 1.11). Each block does the same work in less time, and the frame power at 1.25 GHz is therefore an upper bound on the block's power in traffic.

Release 1.1 draws 42.42 mW a lane and 196.0 mW for the block over its frame, of which 20 mW a lane and 98 mW for the block are the fixed SRAM figures. If the rest scales with the clock, by 888.889 / 800 = 1.111, a lane draws about 20 + 1.111 x 22.4 = 45 mW and the block about 98 + 1.111 x 98.0 = 207 mW. The drop rises by at most the same factor, from release 1.1's summed 1.016% on ``VDD`` and 1.481% on ``VSS`` at frame power to about 1.13% and 1.65%, against 3%. The split of the drop limit (lane 0.5%, top 2.5%) does not change. These figures rest on the typical-only SRAM views and are estimates.

Building beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 stay as they are and remain buildable. ``make fast-rtl`` writes the fast RTL to ``build/fast/rtl`` by applying ``fast/rtl.patch`` to a copy of the gated RTL under ``build/gated``, and writes it again when the digest of the gated copy or of the patch changes. The testbench is the ECO'd testbench, as for release 1.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top
   * - Level
     - ``fde_lane_fast``
     - ``minke_fde_fast``
   * - Design description
     - ``fast/fde_lane.json``
     - ``fast/design.json``
   * - Sign-off configuration
     - ``signoff/fde_lane_fast.toml``
     - ``signoff/minke_fde_fast.toml``, with the bump map
   * - Limits
     - ``signoff/fde_lane_fast.limits.toml``
     - ``signoff/minke_fde_fast.limits.toml``
   * - Functional constraints
     - ``constraints/fde_lane_fast_func.sdc``
     - ``constraints/minke_fde_fast_func.sdc``
   * - Layout settings, besides release 1.1's
     - ``flow/fde_lane_fast/config.mk``
     - ``flow/minke_fde_fast/config.mk``
   * - Build folder
     - ``build/fde_lane_fast``
     - ``build/minke_fde_fast``
   * - [frozen] start
     - ECO'd lane, ``build/fde_lane_eco``
     - ECO'd top, ``build/minke_fde_eco``

The limits files are release 1.1's with the clock periods above, the window above and no power goal. Both levels are built from synthesis with release 1.1's scripts, settings and clock-tree hooks, and the fast top reads the fast lane's views and GDS. The [frozen] table of each configuration starts from the level's ECO'd database of release 1.0 and keeps ports, pins, pin order and outline.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``make fast-function``
     - lock, design, bench, coverage and mutants of ``minke_fde_fast``, with every bench run at 800 ps
   * - ``make fde_lane_fast-place``, ``-cts``, ``-grt``, ``-final``
     - the lane's flow to each stage, with ``-report``, ``-check`` and ``-picture-routed`` as for release 1.0
   * - ``make minke_fde_fast-place``, ``-cts``, ``-grt``, ``-final``
     - the top's flow, likewise
   * - ``make signoff-fde_lane_fast``, ``signoff-minke_fde_fast``
     - each fast level's whole sign-off run, in ``build/signoff``
   * - ``make sram-clocks-fast``, ``sram-timing-fast``
     - the SRAM clock gating check and the SRAM stages of both fast levels
   * - ``make scan-shift-lane-fast``, ``scan-shift-top-fast``, ``xprop-fast``
     - scan shift through every chain and the four-state reset check
   * - ``make flat-timing-fast``, ``clock-skew-fast``, ``targets-fast``
     - flat timing, clock skew and insertion, SLVT share and summed drop, on both fast sign-off runs
   * - ``make early-fast``, ``handoff-fast``
     - the early sign-off of both fast levels in CI, and their hand-off views

What stays the same
~~~~~~~~~~~~~~~~~~~

- The interface specification, the model and the testbench are those of the ECO.
- Outline, pins, pin order, channels and lane placements are release 1.0's.
- Latency stays at 22 cycles and throughput at four bins a cycle.
- The timing targets, the uncertainty, the SLVT limit, the split of the drop limit and the minimum reset lengths do not change.

Release 1.3: spare cells for metal-only changes
-----------------------------------------------

Release 1.3 is release 1.2 (commit 3822c57) with clusters of spare cells in the base layers of both levels, so that a later logic fix can be made in the metal and via layers alone. Its RTL, testbench, design descriptions, constraints, ports, pins, pin order, outline, channels, clocks and port budgets are release 1.2's, and only the layout changes. The levels are ``fde_lane_spares`` and ``minke_fde_spares``, and the top is built on the spares lane's views.

Spare pool
~~~~~~~~~~

Every cluster holds every spare type, so a fix that needs a gate of one type finds it beside the others. The pool is sized by reach, not by a count: every placed cell of a level, as sign-off counts them (fill, decap and taps left out), lies within 30 um (Manhattan) of a complete cluster. We measure the distance to a cluster from the cell's centre to the centre of the cluster's farthest member, so that every type of the cluster is within it.

======================  ==========================  ==================  ================
Type                    Cell                        Lane, per cluster   Top, per cluster
======================  ==========================  ==================  ================
inverter                ``INVx2_ASAP7_75t_R``       3                   2
buffer                  ``BUFx2_ASAP7_75t_R``       2                   2
NAND2, NOR2             ``NAND2x1``, ``NOR2x1``     2 each              1 each
AOI21, OAI21            ``AOI21x1``, ``OAI21x1``    2 each              1 each
XOR2, XNOR2             ``XOR2x1``, ``XNOR2x1``     1 each              1 each
flop                    ``SDFHx1_ASAP7_75t_R``      4                   2
tie-low, tie-high       ``TIELOx1``, ``TIEHIx1``    1 each              1 each
cells                                               21                  14
area                                                3.03 um^2           1.84 um^2
======================  ==========================  ==================  ================

The cells are RVT at the drive that the repair uses most. The flop is the design's scan flop. A NAND2, AOI21, XOR2, inverter, buffer and flop input is held low by the cluster's tie-low cell, and a NOR2, OAI21 and XNOR2 input high by its tie-high cell. Spare outputs are left open.

The flops have no reset (no scan flop of the kit has one), their data, scan and enable inputs are tied low, and they are in no base chain, because the chains are stitched at the first placement and the spares come later. Each is clocked from the functional (ungated) tree of its cluster's clock, so a fix that takes one changes no clock net and can stitch it by metal into a chain of its own clock. The register file's clusters (sites in its fence) hold flops on ``axi_clk``, meant for the ``axi_clk`` chain, and every other cluster holds flops on ``clk``. A ``clk`` flop used for an ``axi_clk`` register would capture the AXI inputs with 800 - 800 - 27 = -27 ps before any logic (design review, row 34). The flops are not dont_touch, because the tree builder refuses a dont_touch sink and the top's flow reconnects their clocks. Every spare gate and tie cell is dont_touch, so that no repair resizes or removes it. The legalizer can still move them, so the check reads the final database.

Cells are named ``spare_NN_CLOCK_TYPE_K`` (cluster, clock, type, index) and the tie nets ``spare_NN_CLOCK_low`` and ``_high``, so that a script finds every cluster, type and clock by name.

Sites
~~~~~

The sites are chosen by ``flow/spares/insert.tcl`` on the globally placed level and its settings (section SPARES of each level's settings). The script counts demand in bins of 2 um: every placed standard cell, every connected signal pin of a macro (the tree's leaf buffers and the hold buffers of SRAM inputs come later and stand there), and at the top the free bins of every strip narrower than 16 um between macros, blockages and the core's edge (the channels and margins, where repair strings its repeaters later) and of the register file's fence (where repair spreads the AXI buffer trees). A cell that global placement left on a macro is not counted, because the legalizer moves it to the macro's edge.

A site must hold the cluster's footprint (three rows, or six or nine in a narrow strip) in rows and clear of macros with their 1 um halo and of blockages. The script draws a staggered grid over the core with a row pitch of the reach aim and a column pitch of twice that, so that no point of an open core is further than the aim from a grid site. A grid site on a macro or blockage moves to the nearest free site within half the aim, or is dropped. Sites that serve no demand go, then the uncovered bin furthest from every site gets the free site within its aim that covers most uncovered bins, until none is uncovered, and sites made redundant by the added ones go. The grid's phase is tried at 32 steps, and a plan with no grid at all last, and the plan with fewest sites is kept.

The aim leaves room between the site's centre and the 30 um reach for the cluster's own extent (up to 3 um from its centre to a member), the 2 um bins, legalization and the cells that come after the spares.

=====================  ===========  =============  ===================================================
Setting                Lane         Top            Reason
=====================  ===========  =============  ===================================================
reach aim              22 um        24 um          8 um and 6 um of the 30 um for extent and later cells
control aim            none         18 um          denser in the register file, distribution and collection fences
channel demand         none         under 16 um    the channels, the south and east margins, the west strip
fence demand           none         register file  AXI buffer trees spread over the fence
=====================  ===========  =============  ===================================================

The lane's area is a block of logic with three bays between the SRAM columns, where the grid serves: 9 grid sites, 5 of them moved off an SRAM, 5 added at the bays' corners and the pin edge, one redundant, 13 clusters. The top's logic lies in strips and channels narrower than the grid's pitch, and most grid sites fall on a lane. There the plan without a grid needs fewest sites, 45: 9 in the register file's part of the north strip and above the CEF memory, 3 by the estimator and one more in the north strip, 7 down the west strip, 8 along the horizontal channel, 5 in the vertical channel, 7 along the south margin and 5 in the east mouth and margin.

=========================  ==========================  ==========================
Figure                     Lane                        Top
=========================  ==========================  ==========================
clusters                   13, all on ``clk``          45, 9 on ``axi_clk``
spare cells                273 (52 flops)              630 (90 flops, 18 on ``axi_clk``)
spare area                 39.4 um^2                   82.7 um^2
share of placed cells      1.4% of 19,782              4.5% of 13,864
=========================  ==========================  ==========================

The top needs about three times as many clusters as the lane for 70% of its placed cells, because a cluster in a 12 um channel serves a length of channel rather than an area. Its clusters therefore hold one gate of each two-input and AOI or OAI type, and two flops. The figures are those of the spare check on the final levels (``runs/fde_lane_spares_pool.txt``, ``runs/minke_fde_spares_pool.txt``).

Groups
~~~~~~

A cluster whose site lies in a fence or an exclusive region joins that region's group, flops included (design review, row 33). The top's fences cover the north strip on both sides of the keep-out, the west strip and the east mouth, and the lane's ECO rooms are exclusive regions that stay in the database. A free spare in a fence would be legalized out of it, 40 to 65 um from its cluster. The top's fences are dissolved before the clock tree as in release 1.0, so only its placement stages hold the spares to them.

Flow
~~~~

The spares go in at the start of the placement repair stage (``3_4_place_resized``), after global placement and before the repair, the legalization and the clock tree. They are placed at their sites and legalized with the rest. In the lane the tree builder takes the spare flops as sinks of the functional tree. At the top, where 90 spare flops stand in the channels and margins, that gave the core tree a trunk of smaller buffers and took the registers at the lanes' inputs over the 40 ps skew limit, so the top's spare flops are held off their clock nets while the tree is built. After it, the flops of each cluster take a clock buffer of their own, of the same cell as the leaf buffer of their clock that stands nearest, placed beside that leaf buffer and driven by its net. Hung on the leaf itself, a far cluster's wire broke the clock slew limit, and a buffer at the cluster on the leaf's parent net slowed the parent's other leaves past the skew limit. Either way a spare flop hangs on the ungated tree of its clock, which the spare check traces. The rest of the flow is release 1.2's: synthesis, floorplan, Vt recovery in the lane and hold take-back at the top.

The spares top differs from release 1.2's flow in three more settings, each with its cause in the run record:

- The setup repair at global route closes every end within reach. The flow's constraints leave ``scan_en`` free, and its paths to the clock gates and scan enables missed there by more than the repair can mend, which stopped the repair at the worst end and left the noise estimator's sums short at sign-off.
- The hold take-back also runs on the logic that drives each ``scan_out`` port.
- After the tree the flow's constraints give the ``scan_out`` ports 60 ps more output delay, because flat timing reads the lanes' scan output paths about 50 ps longer than the top's timing through the lane's view. Sign-off reads the committed constraints.

The starting utilization is read at the first placement, before the spares, and stays the design's own: 54.15% on the frozen lane core, as in release 1.2. The lane's spares add 39.4 um^2, half a point (54.65% with the spares at the same placement), and the routed lane's cell and macro area grows from 57.98% to about 58.2% of the core.

Checks
~~~~~~

``scripts/check_spares.py`` reads each level's final DEF and reports the spares by type, clock and cluster, their share of the placed cells and the reach. It fails when the reach is over 30 um, a cluster lacks a type, a spare input is not tied to its own cluster's tie cell, a spare output is loaded, or a spare flop's clock, traced from its pin through buffers to a port, is gated, inverted or not its cluster's clock. ``make spares-check-case`` writes two bad copies of the final lane (``tests/cases/spares_bad.py``), one with a type deleted from one cluster and one without the cluster whose loss raises the reach most, and the check must fail on each for its own reason (design review, row 35). The scan-shift check leaves the spare flops out of its count by name and still requires every other flop in a chain.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make fde_lane_spares-place``, ``-cts``, ``-grt``, ``-final``
     - the spares lane's flow in ``build/fde_lane_spares``
   * - ``make minke_fde_spares-place``, ``-cts``, ``-grt``, ``-final``
     - the spares top's flow on the spares lane's views
   * - ``make signoff-fde_lane_spares``, ``signoff-minke_fde_spares``
     - each spares level's whole sign-off run
   * - ``make spares-check``, ``spares-check-case``
     - the spare check on both final levels, and its two bad cases on the final lane
   * - ``make spares-placed-check``
     - in CI, the spares lane's floorplan check at its first placement, and the spare check and its cases on the lane after the insertion
   * - ``make scan-shift-lane-spares``, ``scan-shift-top-spares``, ``xprop-spares``
     - scan shift through every chain, and the four-state reset check
   * - ``make flat-timing-spares``, ``clock-skew-spares``, ``targets-spares``, ``sram-clocks-spares``
     - flat timing, clock skew, SLVT share and summed drop, and the SRAM clock gating check
   * - ``make early-spares``, ``handoff-spares``
     - the early sign-off of both spares levels in CI, and their hand-off views

Cost
~~~~

The spare gates only leak, and the spare flops add clock power (52 sinks on the lane's tree of about 4,600), which the power record gives beside release 1.2's over the same frame. Timing must still close at 800 ps with 5% OCV and the specification's uncertainty, and the run record compares the worst paths with release 1.2's.

Release 1.4: a metal-only change on the release 1.3 base
--------------------------------------------------------

Release 1.4 adds ``STATUS[5]`` (``DEC_PARTIAL``) and the read-only ``REVISION`` register to the top, drawn in the metal and via layers of release 1.3's routed top (commit 58178f6) alone. Every base layer is reused: the cells, their places, sizes and threshold voltages, fill, M1 and the power grid. The lane is release 1.3's ``fde_lane_spares``, database, views and sign-off unchanged. The function is given in the Minke-FDE interface specification, section Change after release 1.3. The level is ``minke_fde_metal``, built in ``build/minke_fde_metal`` from the routed top of ``build/minke_fde_spares``.

RTL and design
~~~~~~~~~~~~~~

``metal/rtl.patch`` applies to a copy of the fast RTL (``build/metal/rtl``), and ``metal/tb.patch`` to a copy of the ECO'd testbench (``build/metal/tb``). ``metal/design.json`` names both. The patch changes three modules:

- the estimator gives ``partial_end``, the end of a complete block whose count is neither 0 nor 1024, at the accumulator, where a short block can still be told from a complete one;
- the bin distribution holds the flag beside bits [4:0], with the same core reset and the same clear through ``axi_fresh``, because the clear bit is an ``axi_clk`` register that ``clk`` sees at two edges (design review, row 36);
- the register file widens the clear bits to six, lists index 9 and reads ``REVISION`` there.

The patched RTL, synthesized exactly as release 1.3's top is, has the two new registers (``u_bin_dist.status_flags[5]``, ``u_axi_regs.status_clear[5]``) and no other. It is the sign-off's reference for equivalence.

Logic of the change
~~~~~~~~~~~~~~~~~~~

No tool computes the difference between two netlists, so we write it. ``flow/minke_fde_metal/delta.v`` states the new logic between nets that release 1.3's top already has: the two registers' next states, the read data bits 2, 5 and 8, the read response's error bit and the write response's OKAY term. ``scripts/metal_taps.py`` finds those nets in release 1.3's final netlist. Registers are found by name. Decodes and counts are found by their function, simulated over the registers that feed them (every address of a channel, random states of the estimator), so the change does not depend on the names that synthesis gave its gates. A net that the change joins is routed again on M2 to M4, so it must have no wiring above M4. Where a register output does, a buffered or inverted copy of it is taken instead, and the script writes the change's top module with those polarities.

The read data and response registers take the change at their D pins, ORed (or, for the error bit, ANDed) with a term that holds only in a register read of the new address. The sign-off compares next states register by register over every state, reachable or not, so an OR at an earlier gate, which also feeds the reference memory's read path, did not pass (``runs/metal.rst``). The write response needs the new address only in the product term that reads the listed-address decode, so its gate's output is ORed with that term for index 9.

Synthesis maps ``delta.v`` onto the spare types alone (``spare_synthesis`` in ``tools/metal.mk``): 47 gates, of which 17 NOR2, 11 NAND2, 13 inverters, 4 AOI21, one OAI21 and one XNOR2. ``scripts/metal_map.py`` then places each on a free spare. An AOI21 with an input tied high serves as a NOR2, an OAI21 with one tied low as a NAND2, and an XOR2 or XNOR2 with one input tied as an inverter or buffer, at a cost of a few micrometres against a spare of the gate's own type. Gates are placed from the edit points backwards, each at the mean of the nets that it joins, and take the nearest spare that can serve. The flag takes the ``clk`` spare flop nearest bits [4:0] in the west strip, and its clear bit the ``axi_clk`` spare flop nearest their clear bits in the register file's fence. Each new register follows the nearest flop of its clock, whose output has no wiring above M4, in that flop's chain.

The set term crosses from the estimator, east of the keep-out, to the flag in the west strip, about 180 um, through spare buffers at clusters no more than 50 um apart along the passage under the keep-out's halo (clusters 23, 19 and 11). A new register's clock comes from its cluster's buffer beside a leaf, after the registers around it, so each new scan input passes two spare buffers and the flag's ``axi_fresh`` term one, for hold.

Route
~~~~~

``flow/minke_fde_metal/eco.tcl`` makes the change on release 1.3's final database: every used spare's dont_touch is cleared and its pins leave the tie nets, and the moved pins leave their nets. It removes the wiring of every net whose pins changed, after it has checked that none reaches M1 or a layer above M4, and writes the patched DEF. ``route_changed.tcl`` routes those nets in a scratch session from that DEF, in which every other net, clock nets included, is special with its wires and vias as fixed shapes (design review, row 37). Routing is on M2 to M4, with the clock trees' spacing rule on the changed nets, because as special wiring the clock nets lose their own rule. Access vias stay inside the M1 pins. ``scripts/splice_routes.py`` copies the changed nets' wiring into the patched DEF and fails on any shape outside V1 to V3 and M2 to M4. The final stages of release 1.3 (report, netlist, parasitics, GDS) then run on the spliced top.

Masks
~~~~~

The change is drawn in V1, M2, V2, M3, V3 and M4: six masks. The sign-off's frozen check holds ports, pins, pin order, outline and the base layers, and the layers M1, M5 to M9 and V4 to V8 (design review, row 39). Its layer comparison counts each via on both metal layers that it joins, so every V1 via of the change reads as a change of M1, although the via's M1 enclosure lies inside the cell's pin. That item stays open with this reason, and ``scripts/mask_compare.py`` compares the two releases' GDS instead: every cell below the top must be unchanged, the top's own shapes on every other layer equal, and wherever the top's instances differ the merged geometry of every layer but the six must be equal. ``scripts/held_nets.py`` holds every net that the change does not list to release 1.3's DEF entry, pins and wiring, clock nets included.

Scan
~~~~

Both new registers join a chain of their own clock: the flag a core chain, which then holds 701 flops, and the clear bit chain 18. A load of 701 flops takes 7.01 us at 100 MHz, within the 8 us that the chains are sized for, so the metal level allows 701 on that chain, and every other chain keeps the limit of 700 (design review, row 38). The scan count takes a spare flop as spare only while its scan enable is tied, so the two used ones count in their chains.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make minke_fde_metal-final``
     - the taps, the change's synthesis and map, the reconnection, the route, the splice and the final stages
   * - ``make signoff-minke_fde_metal``
     - the metal top's whole sign-off run, on its locked limits
   * - ``make metal-masks``, ``metal-masks-case``
     - the mask comparison with release 1.3, and its two bad layouts (an extra M1 shape, a V1 via moved off its pin)
   * - ``make metal-held-nets``, ``metal-held-nets-case``
     - every unlisted net as in release 1.3, and the same check told that no net changed, which must fail
   * - ``make metal-paths``
     - the setup and hold of every path through the change, flat across the metal top and its lanes
   * - ``make spares-check-metal``, ``spares-check-metal-case``
     - the used spares with the function each took, the unused ones held to release 1.3's rules, the reach of the clusters left complete
   * - ``make scan-shift-top-metal``, ``minke_fde_metal-check``
     - scan shift through every chain and the floorplan check, with 701 on the flag's chain, and their cases at 700
   * - ``make xprop-metal``, ``xprop-metal-case``
     - the four-state reset check with ``STATUS[5]`` read after both resets, and the flag without its reset, which must fail
   * - ``make flat-timing-metal``, ``clock-skew-metal``, ``targets-metal``, ``sram-clocks-metal``
     - flat timing, clock skew, SLVT share and summed drop, and the SRAM clock gating check
   * - ``make metal-function``, ``early-metal``
     - in CI, the bench, coverage and mutants of the patched RTL, and the metal level's early sign-off
   * - ``make metal-newcases-fast``
     - the new bench runs on release 1.3's RTL, where they must fail and fail only on the new function

Release 1.5: timing views judged against the layout
---------------------------------------------------

Release 1.5 makes the timing views a checked deliverable. The chip times the block through the top's Liberty views, and each top's sign-off times its lanes through the lane's, but the sign-off command judges neither against its layout. No RTL, netlist, placement, routing or limit changes, and every released layout rebuilds as before: each layout flow keeps reading the views in ``build/LEVEL/views`` that it was built on.

Contexts
~~~~~~~~

A view and its layout are comparable only under the same port delays, so both sides of every comparison read one file: the level's constraints of the context with its own mean register arrival added to each input delay and taken from each output delay, as the hand-off SDC is written (``flow/views/constraints.tcl``). Sign-off's reference procedure is never evaluated on a single Liberty instance, where it finds no register and counts from the clock port (design review, row 43). There are three contexts:

- ``func`` and ``shift``, the sign-off modes, with ``scan_en`` held by case analysis;
- ``scan_en``, the shift constraints with the enable free (``constraints/LEVEL_scan_en.sdc``), budgeted as a shift-mode input against ``clk`` and, with ``-add_delay``, against ``axi_clk`` at the top, so that views, flat timing and the check see its arcs (row 44).

Views
~~~~~

After a level's sign-off run, ``flow/views.mk`` writes its Liberty view and clock-port constraints for each context and corner into ``build/LEVEL/signoff_views``, one corner a session, from the routed database and sign-off's extraction (``build/signoff/LEVEL/parasitics``), without driving cells (row 48). OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so every session reads the kit's sequential libraries from a run-time copy without that condition on the gate's clock arc. The timing model writes its clock tree bounds at nominal delay, so the writer scales each by the context's early or late derate. A top's view reads its lane's view of the same context in its unscaled form (``.nominal``), so that the lanes' part of the top's bounds is scaled once. A Liberty pin holds one lumped capacitance, which times a driver outside against the whole net although the wire's resistance shields part of it, so the writer also applies the constraints' driving cells once the model is written, reads each data input's early drive delay on its routed net, and sets the lower bound of the pin's capacitance ranges to the lumped load of that delay in the driving cell's tables (``scripts/view_capacitance.py``). Early timing reads that bound and late timing the whole net. The tops' sign-off configurations read the lanes' corrected functional views, and the hand-off takes every view, constraint file and sign-off's parasitics.

The check
~~~~~~~~~

``make views-check`` runs ``scripts/views_check.py`` on every level, at SS, TT and FF and in every context:

- each lane view in the top that holds it, every lane pin of each of the four copies by edge, against flat timing of both levels' sign-off netlists and extractions; the functional lane view, which the top's sign-off reads in both modes, also in ``shift``;
- each top's views and each lane's views as a single instance at their own boundary, every port by edge, against the flat top and the routed lane;
- clock insertion at the clock pin's slew in the top: the midpoint of the view's bounds against the mean register arrival, and each bound against the earliest early and latest late arrival of every clock sink (row 42); clock ports are judged by their insertion alone.

A view may read at most 5 ps more slack than the layout (optimistic), and a view more than 10 ps pessimistic needs its cause in the record. A port that the layout constrains and the view does not fails; one that the view alone constrains is listed. A figure that cannot be read, a missing view or corner, or a session that does not finish fails. A miss whose key stands in ``signoff/pending`` reads OPEN. The reference difference, the top's own mean against the flat mean, is reported per corner (row 41).

In CI the placed lane (``fde_lane``, estimated parasitics, ideal clocks) gets views of all three contexts at SS and is judged at its own boundary, with two bad views that must fail: the late table of the edge that sets an output's worst setup slack made 20 ps faster (row 47), and an input without its setup arcs (``make views-check-placed-cases``). It takes about 30 seconds.

Records
~~~~~~~

``runs/views.rst`` gives the figures of every level, context and corner, the causes with their paths, and the fixes. ``make signoff`` runs the check after every level's sign-off, and its last line counts the levels' and the checks' verdicts.

Release 1.6: a compact derivative at the requirements' clock
------------------------------------------------------------

Release 1.6 is the area recovery that a cost-reduced die asks of a block. It puts release 1.4's function in an outline at least 12% smaller than release 1.0's, at the requirements' 1.125 GHz, with a spare pool, built from synthesis beside releases 1.0 to 1.5. The fast RTL was written to close at 800 ps, and the derivative spends that margin on density rather than on speed. The levels are ``fde_lane_compact`` and ``minke_fde_compact``, and the top is built on the compact lane's views.

What stays the same
~~~~~~~~~~~~~~~~~~~

- The RTL is release 1.4's, the fast RTL with ``metal/rtl.patch``, so ``REVISION`` reads 0x0000_0104. The testbench is the ECO'd testbench with ``metal/tb.patch``, run at 888.9 ps.
- Ports, port order, pin edges, port budgets, the clocks (888.9 and 1777.8 ps in ``func``, 10 ns in ``shift``), modes, uncertainty, the 5% OCV and the layers are the requirements', as in release 1.0.
- The keep-out with its 5 um halo, the 1.25:1 and 1.4:1 outlines and channels of at most 12 um hold as in release 1.0. Outline and pin positions change by design.

Limits
~~~~~~

Each level's locked limits are release 1.1's with the level's name, so power is at most 43.5 mW a lane and 200.0 mW for the block over the same frame. The top's limits also cap the die area at 46,337 um^2, 12% below release 1.0's 52,656 um^2. The lane's area follows from the top and carries no goal of its own. Release 1.3's figures put the power at about 42.9 mW a lane and 198.6 mW for the block, so we read power at every trial.

Outline
~~~~~~~

The top's height is the south margin of 4.32 um, two lane heights, the horizontal channel and the north strip of 38.88 um. Its width is the grid width nearest 1.25 times the height, so that the floorplan check's 0.1% on the ratio holds (design review, row 53). Rounding up, as the released tops still do, gives 240.624 um on a 192.24 um height, which is 1.2517:1. The strips are fixed costs, so the area comes from the lanes and the channels.

The starting utilization is the one figure that a smaller outline cannot keep for the same logic, since on the grid at 1.4:1 only release 1.0's lane lies within half a point of 54% (row 49). The requirements' 54% stays the target of the base block, which releases 1.0 to 1.5 meet. The compact lane's figure is its own, chosen by the trials and frozen with its outline, and the floorplan check holds it within half a point.

We placed and globally routed the lane at two outlines and built the top through global route at three points, each at its channels:

=====  ==============  ===================  =================  ===========  ==========  ====================
Point  Lane (um)       Channels (um)        Die (um)           Die area     West strip  Starting utilization
=====  ==============  ===================  =================  ===========  ==========  ====================
A      96.768 x 69.12  11.664 and 10.8      240.192 x 192.24   46,175 um^2  30.672 um   about 65.5%
B      99.792 x 71.28  7.776 and 6.48       240.192 x 192.24   46,175 um^2  28.512 um   about 61.5%
C      96.768 x 69.12  7.776 and 6.48       235.008 x 187.92   44,163 um^2  29.376 um   about 65.5%
=====  ==============  ===================  =================  ===========  ==========  ====================

Channels are given as vertical and horizontal. Point A keeps release 1.0's channels. Each trial was read for overflow, for congestion at the SRAM pin channels, the guard SRAM's pin face and the pin cluster, for placed timing at SS with scan flops, clock gates, OCV and uncertainty, for power, and for room for the spares and hold buffers. The tops of points B and C did not place: their narrow channels left too few sites for the cells placed in them. We froze point A at 65.4% starting utilization at the floorplan, since it was the densest pair that routed, met timing and power and placed at the top. The run record of the compact levels (``runs/compact.rst``) keeps the trials, their figures and their pictures.

West strip and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 99 rx pins enter on M4 between the two reference SRAMs, and at lanes of these heights that gap closes (row 50). The CEF SRAM therefore stands 6.72 um above the guard-interval SRAM whatever the lane height. The guard-interval SRAM lies at 0 to 84 um and the CEF SRAM at 90.72 to 174.72 um. The rx pins keep their 6.72 um gap on M4, and the rx registers turn into the horizontal channel. The geometry stops when the gap or the CEF SRAM's top does not fit. Lane placements, pin clusters and the strips' contents are release 1.0's, and the compact lane keeps no ECO rooms.

The feed points form the 50 um lattice a rail, centred on the compact die. A pad moved for the keep-out goes to the nearest place clear of the halo and of every other pad, with at least 2 um between pad edges, and the bump script fails on two pads closer than that (row 52). That gives 24 pads a rail. Release 1.0's map does not change.

Scan, spares and clocks
~~~~~~~~~~~~~~~~~~~~~~~

- The compact top holds its 1,401 ``clk`` flops on two chains, one of 701, in the stitch, the scan bench and the floorplan check, for release 1.4's reason (row 51).
- The spare pool is release 1.3's at both levels, with every type in every cluster and every placed cell within 30 um of a complete cluster. The starting utilization is read before the spares.
- The top's tree keeps every top sink (registers, spare flops and the SRAM clock pins behind their gates) between the lanes' earliest and latest register arrivals at each corner. The ``axi_clk`` tree has no lane sinks, so its earliest and latest sinks centre on its mean within 5 ps.
- Neither compact level offers SLVT cells.

The flow leaves ``scan_en`` free, and the compact top's functional constraints budget it against both clocks with 400 ps of each clock's period, as the ``scan_en`` context does. The lane's constraints in the ``scan_en`` context state the minimum ``scan_en`` input delay that the top gives, so the lane holds ``scan_en`` at its own boundary. The compact top's flat timing measures that delay at 146.6 ps at the least (``u_lane3`` at FF), so the lane's constraints state 140 ps.
