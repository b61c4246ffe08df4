minke_fde static drop
=====================

The top's fourth whole sign-off run (commit a330385) failed ir on both rails, against the top's share of 2% at the time:

.. code-block:: text

   fail drop/VDD: 2.091 % (at most 2), 14.6 mV at u_lane3 (198.555, 42.12)
   fail drop/VSS: 3.0219 % (at most 2), 21.2 mV at u_gi_ram.u_macro (8.36, 41.904)

The specification's split is now 0.5% for the lane and 2.5% for the top, so VSS still failed by half a point.

Diagnosis
---------

We read the voltage files of that run on a 20 um grid and found three causes.

- The bump points were single 0.99 um squares on M9, each rail's 50 um apart, with the two rails in the same rows 25 um apart. The first VSS column lay at x = 46.2 um, so no VSS point came within 38 um of the west strip, and the guard-interval SRAM drew its 9 mW across the M8 mesh from there. Every cell of the west strip read 15 to 21 mV on VSS.
- The lanes draw about 157 of the 179 mW through the M6 and M7 straps over them. The M7 straps were 10.8 um apart for each net, and the worst VDD points lay at the lanes' centres (13 to 15 mV).
- Each reference SRAM's M4 supply bars, 16.7 um long and 96 nm tall, were crossed by 0.12 um M5 straps every 5.4 um, so up to 2.7 um of bar carried each via's current.

Fix
---

- The bump map is now the project's own design (``scripts/bump_map.py``, ``make minke_fde-bumps``). Each rail has 16 um pads 50 um apart, on a checkerboard with the other rail's, so that each rail keeps one pad for every 50 x 50 um and every point of the die outside the keep-out lies within 36 um of a pad contact of each rail (the floorplan check reads 35.7 um for VDD and 33.9 um for VSS). Pads that would touch the keep-out move to its nearest side. Sign-off reads each pad as points every 4 um along each M9 strap of its net under it, 436 points for VDD and 428 for VSS (``signoff/minke_fde_bumps.toml``).
- The M7 straps are 5.4 um apart for each net, as the M6 straps, and the floorplan check now holds every lane's M5 supply pins to an M6 crossing and an M7 strap of their net at most 5.4 um apart.
- A macro grid lays 0.216 um M5 straps of each net every 1.08 um across both reference SRAMs and joins them to M4 and M6, so each bar takes current from a via every 1.08 um.

The flow's own estimate (``make minke_fde-drop``, slow corner, activity 0.1 at every input, each lane copy at 40 mW) showed the share of each step on the routed top:

==============================================  =======  =======
Estimate                                        VDD      VSS
==============================================  =======  =======
old grid, old single points                     2.77%    2.96%
old grid, new pads                              1.36%    1.22%
new grid, new pads                              1.17%    1.07%
==============================================  =======  =======

The denser M5 straps over the guard-interval SRAM reach the south edge, where the pin placer had computed its pitch from the first two free M5 tracks; the pitch now comes from the track grid, and the ``dec`` pins stay where they were (18.060 to 26.844 um).

Figures after
-------------

The top's sixth whole run (commit 6afd532) reads:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD 0.695 %, 4.86 mV at u_lane1 (198.555, 128.52)
         drop/VSS 1.173 %, 8.21 mV at u_lane0 (79.623, 128.519)

==============  ===========  ===========
Rail            Before       After
==============  ===========  ===========
VDD             2.091%       0.695%
VSS             3.022%       1.173%
Lane (run 4)    0.19%        0.201% VDD, 0.148% VSS
Sum, VDD        2.28%        0.90%
Sum, VSS        3.21%        1.32%
==============  ===========  ===========

Worst drop in mV in each 20 um cell, north at the top, west at the left (the lanes' insides have no nodes at this level and read 0):

.. code-block:: text

   VSS before (run 4)                                                VSS after (run 6)
   12.3 11.6 10.2  9.1  8.4  8.0  0.0  7.1  7.2  6.4  6.0  5.6  5.4   0.1 0.3 0.3 0.1 0.2 0.2 0.0 0.1 0.2 0.2 0.1 0.1 0.1
   13.7 12.3 10.2  9.1  8.3  8.0  0.0  8.0  7.9  6.9  6.0  5.7  5.4   0.5 1.0 0.4 0.3 0.3 0.3 0.0 2.1 1.3 1.3 0.3 0.2 0.2
   15.3 14.5  9.9  8.7  8.1  7.6  7.6  8.3  7.6  7.1  6.0  6.0  5.2   4.3 3.0 0.7 1.0 0.8 0.5 1.1 2.6 1.4 1.2 0.6 0.5 0.3
   15.6 15.8  0.0  0.0  0.0  0.0 10.3 10.1  0.0  0.0  0.0  0.0  9.2   2.3 2.2 0.0 0.0 0.0 0.0 1.7 1.7 0.0 0.0 0.0 0.0 2.1
   19.7 17.3  0.0 19.5  0.0  0.0 11.5 11.2  0.0 17.1  0.0  0.0 10.8   2.6 2.5 0.0 8.2 0.0 0.0 1.8 1.7 0.0 7.7 0.0 0.0 3.8
   15.9 16.1  0.0  0.0  0.0  0.0 10.0  9.6  0.0  0.0  0.0  0.0  8.5   2.4 2.6 0.0 0.0 0.0 0.0 0.9 0.8 0.0 0.0 0.0 0.0 3.0
   20.5 19.0 12.7 11.1 10.7  9.9  9.9  9.6  9.8  8.4  8.4  8.3  8.4   5.2 3.8 0.9 1.1 1.1 0.9 1.2 1.9 1.1 0.7 1.2 1.4 1.6
   16.6 16.4  0.0  0.0  0.0  0.0  8.7  8.5  0.0  0.0  0.0  0.0  7.4   3.3 3.2 0.0 0.0 0.0 0.0 0.9 0.8 0.0 0.0 0.0 0.0 1.9
   21.2 19.2  0.0 20.4  0.0  0.0 12.2 12.0  0.0 17.8  0.0  0.0 11.6   3.3 3.3 0.0 8.0 0.0 0.0 1.4 1.2 0.0 7.5 0.0 0.0 3.5
   18.6 18.5  0.0  0.0  0.0  0.0 12.3 12.0  0.0  0.0  0.0  0.0 11.7   3.6 3.5 0.0 0.0 0.0 0.0 1.8 1.5 0.0 0.0 0.0 0.0 3.5
   19.3 18.6 11.7 10.4  9.6  8.7  8.7  8.4  7.9  7.6  7.4  7.3  6.8   4.3 4.1 0.9 1.4 1.1 0.7 1.2 1.3 0.8 0.8 1.0 1.0 0.4

   VDD before (run 4)                                                VDD after (run 6)
    6.0  5.9  5.5  5.3  5.1  5.1  0.0  5.7  5.4  5.1  5.2  5.4  5.4   0.5 0.4 0.1 0.1 0.1 0.0 0.0 0.4 0.3 0.1 0.1 0.1 0.0
    6.7  6.1  5.6  5.3  5.2  5.2  0.0  5.6  6.2  5.8  5.2  5.5  5.7   0.8 1.0 0.4 0.3 0.2 0.2 0.0 1.2 1.6 0.9 0.3 0.2 0.2
    7.9  6.8  5.9  5.1  5.4  5.4  6.1  6.2  5.6  5.9  5.3  5.7  7.3   2.9 1.9 0.8 0.6 0.8 1.0 1.0 1.7 1.9 1.7 0.4 0.4 0.8
    9.0  9.3  0.0  0.0  0.0  0.0  8.7  8.8  0.0  0.0  0.0  0.0  9.9   1.5 1.8 0.0 0.0 0.0 0.0 1.7 1.7 0.0 0.0 0.0 0.0 1.4
   11.3  9.9  0.0  0.0 13.3  0.0 10.2 11.1  0.0 13.9  0.0  0.0 12.9   2.1 1.9 0.0 0.0 4.6 0.0 2.7 2.8 0.0 4.9 0.0 0.0 1.4
    8.2  8.1  0.0  0.0  0.0  0.0  8.7  8.7  0.0  0.0  0.0  0.0 10.4   1.6 2.1 0.0 0.0 0.0 0.0 2.2 2.2 0.0 0.0 0.0 0.0 0.8
   10.8  9.3  7.8  7.3  8.0  7.5  7.7  7.6  7.8  7.1  7.8  9.0  9.5   3.0 2.6 1.0 0.7 1.3 1.8 1.0 1.2 1.0 0.7 0.8 1.1 2.2
    8.2  8.2  0.0  0.0  0.0  0.0  7.9  8.0  0.0  0.0  0.0  0.0  9.6   1.7 2.4 0.0 0.0 0.0 0.0 1.4 1.4 0.0 0.0 0.0 0.0 1.7
   11.9 11.7  0.0  0.0 14.0  0.0 10.8 11.7  0.0 14.6  0.0  0.0 13.6   2.1 2.8 0.0 0.0 4.0 0.0 2.7 2.6 0.0 4.4 0.0 0.0 0.6
   10.4 10.7  0.0  0.0  0.0  0.0 10.5 10.9  0.0  0.0  0.0  0.0 12.7   2.1 2.5 0.0 0.0 0.0 0.0 2.4 2.4 0.0 0.0 0.0 0.0 1.0
    8.6  8.2  6.8  6.2  6.4  6.3  7.0  7.1  5.4  6.2  6.2  7.1  8.7   2.1 2.6 1.1 0.8 1.1 1.1 0.9 0.9 1.9 1.0 0.7 0.7 1.0

The worst points are now the lanes' supply pins, where the drop inside the lane adds its own 0.2%, and the west strip reads 2 to 5 mV.

Routing over the lanes stayed clean: the final global route reads no overflow on any layer (M6 5.94%, M7 7.67% used), and the detailed router reports no violation. Setup at the flow's own extraction is +57.2 ps at SS and hold +14.2 ps at FF.

Not checked: the pad size and the source points stand for bumps that the chip team has not yet fixed, so the figures hold only for the bump map in ``doc/integration.rst``.
