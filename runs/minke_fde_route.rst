Routing and first sign-off of minke_fde
=======================================

The top was taken from placement to GDS on the routed lane's views (106.704 x 75.6 um,
estimate width 16), with the same floorplan of 256.608 x 205.2 um, and signed off whole.
Timing is func mode at 888.9 ps with 5% OCV and the constraints' uncertainty. Every
figure that rests on the typical-only reference SRAM views or on the lane's abstract is
an estimate.

Congestion: cause and fix
-------------------------

The placed top's trial global route overflowed 164 tracks at a 50% derate on every
layer, beside the guard-interval SRAM's pin face, where the dec bus enters the west strip,
in the east mouth of the horizontal channel and under the keep-out's south corners. The
flow itself routes at the platform's 25%, where the same placement overflowed 3 tracks.
Three causes were found.

- The rx group was centred on the horizontal channel, but the guard-interval SRAM is
  4.08 um taller than the south lanes and stands flush with the west edge. 36 of the 99
  rx pins (80.604 to 84.0 um) lay on M4 inside the SRAM's M4 obstruction. The group now
  sits in the 6.72 um gap between the two SRAMs, one pin on every M4 track, 1 um clear
  of each.
- The south pins stood on M5 tracks under the grid's M5 straps, which end 0.247 um above
  the edge. The first routing left 11 M5 spacing faults there. Pins are now placed after
  the grid, on the tracks that the straps leave free, two tracks clear of each strap.
- M6 and M7 carry nothing of the lanes, and the global router already counts the top's
  straps there as blockages, yet they were derated like the cell layers. They now take a
  tenth (M2 to M5 keep the quarter), so the X and rx buses cross the lanes on M6 and M7
  instead of queueing up the 10.5 um pin channel of the west strip.

A fence clearance of 2 um off the SRAMs' pin faces was tried once as well. It moved the
tightest gcell by 3 um and changed the overflow by one track, so it was not kept. A 3 um
strip of half density beside the faces could not be legalized, because the strip covered
the fixed end caps of the rows beside the SRAMs.

The remaining spot is the guard-interval SRAM's write-data pins, beside which the west
strip's own wiring runs north and south. The last global route, after the tree and
repair, and the detailed route read::

  [INFO GRT-9011] Tightest area (20.5, 67.3) (22.8, 69.5) um: 110% of what detailed routing can fill; 0.4% of the die is above 100%.
  [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

Clock tree
----------

The fences are dissolved before the tree, so that clock and repair buffers legalize where
they are put. The reference SRAMs' clock pins leave the clock net during the tree, so the
macro tree holds only the four lanes, balanced to the lane's own insertion delay from its
view (mean register arrival 260.1 ps at SS). The lanes' clock pins are reached at
124.5 ps and the top's registers at 397.3 ps, so the lanes' registers (about 385 ps) sit
12 ps ahead of the top's.

- Each reference SRAM then gets a leaf of its own, driven by the net above its nearest
  register leaf. Hung straight on that leaf, the SRAM's 25 fF clock pin slowed 27 clock
  pins to 84 ps at TT, over sign-off's 60 ps.
- The axi_clk tree came out 126 ps shorter than clk's. The two clocks are timed as one
  synchronous pair, so the crossing registers missed hold by up to 153 ps and repair added
  1,233 hold buffers. Root buffers on axi_clk now bring its mean arrival within 6 ps of
  clk's at SS (14 ps at FF).
- The constraints are read again with the tree built, then setup and hold are repaired at
  both corners with 5 ps and 15 ps of margin. Registers that capture an input port get
  10 ps more, because their hold counts from the mean arrival and routing took up to
  16 ps from them (rx_data_q read -0.9 ps at FF in one build). That costs about 400 hold
  buffers.

The global-route stage's repair_design adds about 2,300 small buffers on nets that run
into or over the lanes, to sharpen their edges, and repairs slew 20% inside the limits
(the scan enable's tree came out 15% slower extracted than estimated, 367 ps against
320 ps at SS in the second sign-off run).

Sign-off
--------

A first whole run was stopped at 00:29 by a SIGTERM to its DRC, after its lvs had failed.
The layout flow names its generated vias by their cut
  arrays, so the lane and the top each had a VIA_VIA45_1_2_58_58 of different size, and
  the GDS merge put the lane's M4 enclosure (144 x 96 nm) into the top's (104 x 24 nm),
which shorted VDD, VSS and two signal nets at (128.25, 0.24) um. The top now merges a
copy of the lane's GDS whose 12 via cells carry the lane's name.

The first complete run (excerpts in minke_fde_signoff_1.txt) passed 27 checks, lvs among
them, and failed three. Three more runs followed the fixes below, the last on the
committed layout.

- ir: 2.84% on VDD and 6.54% on VSS, against the top's 2%. Each bump's current spread
  through 1.6 um straps 10 um apart, and every VSS bump sat 5 um from the nearest VSS M8
  strap, so its current ran along thin M9 first (18 mA in one segment). The M8 and M9
  straps are now 3.33 um apart per net and 0.99 um wide, straddle every bump row, and the
  M6 and M7 straps over the lanes are wider. The last run reads 2.09% on VDD, at the
  centre of u_lane3, and 3.02% on VSS, at the guard-interval SRAM, which has no VSS bump
  column within 38 um. A trial with the M7 straps 5.4 um apart instead of 10.8 routed
  clean and took the flow's own drop analysis from 1.83% to 1.67% on VDD. It was not
  signed off.
- drc: 790 markers of M4.W.3 and 4 of M4.S.2 (885 and 4 in the last run), every one
  inside a lane, on the lane's own via pads over its fakeram7_256x32 SRAMs. The lane's
  own run adds those SRAMs' LEF pins, on which the pads land, and the top's run does so
  only for its own macros. The third run also found the wider M7 straps over M7.W.2 (47), so M7 is now 0.64 um.
- record: the top had no row in runs/signoff.csv. The last run recorded one.
- electrical, in the second run only: the scan enable's tree, fixed by the slew margin.

Results
-------

=================================================  ================  ==================
Figure                                             Before (placed)   After (routed)
=================================================  ================  ==================
rx pins inside the guard SRAM's obstruction        36 of 99          0
Placed global route at the flow's adjustments      3 tracks          0 tracks
Placed global route at 50% on every layer          164 tracks        286 tracks
Global route after tree and repair                 not run           10 tracks
Detailed route violations                          not run           0
DRC markers of the top's own, judged               not run           0 (889 in lanes)
Setup WNS, SS (ps)                                 +7.5 (ideal)      +33.0
Hold WNS, FF (ps)                                  +5.7 (ideal)      +12.7
Static drop VDD, VSS                               not run           2.09%, 3.02%
Standard cell area (um^2)                          1,251.3           1,607.9
=================================================  ================  ==================

The placement made for the lighter M6 and M7 derate overflows 286 tracks when every layer
is derated by half, 153 of them on M6 at the guard SRAM's pin face. That derate is not
what the router uses, and the detailed route is clean. The routed figures are sign-off's,
on the extracted parasitics.

Not checked here
----------------

- Flat timing across both levels, which the lane's view stands in for.
- DRC ran on 110 of the die's 546 windows, as sign-off draws them.
- The routed floorplan check reads the keep-out's routing blockages from the final DEF,
  which the flow writes without them. The database keeps them, and no wire lies in the
  keep-out or its halo.
