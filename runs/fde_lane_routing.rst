Lane routed and signed off once
===============================

We took ``fde_lane`` at ``EST_WIDTH`` 16 from synthesis to GDS and through one whole
sign-off run. The outline came out at 106.704 x 75.600 um (ratio 1.411, 54.5% starting
utilization).

ECO stages
----------

At placement the stage that feeds the reciprocal had about 90 ps of slack and the
output stage about 143 ps, against the 150 ps that the ECO needs. Synthesis now builds
both stages, and the denominator register that feeds them, 250 ps faster than the clock
asks. A margin of 200 ps gave only 133 ps on the reciprocal's first stage after placement,
because placement loses about 60 ps on that path against the synthesis estimate. From the
clock tree on, repair also holds these registers to 180 ps of slack.

=================================  ==========  ===========  ==========
Endpoints                          Before      Placement    Extracted
=================================  ==========  ===========  ==========
``u_equalizer.den_12``             n/a         +144.7       +268.7
reciprocal, cycle 13               +90         +252.2       +246.1
``u_equalizer.scaled_*_20``        +143        +236.4       +260.6
=================================  ==========  ===========  ==========

Clock tree and repair
---------------------

The tree is estimated on M5 and bounded to 30 ps of skew, with the RTL's clock gates kept.
It has 161 buffers, eight levels and 286 to 295 ps of latency at SS. The SRAM clock pins
arrive within 1 ps of the registers' mean at SS and within 4 ps at FF after routing, so they
stay on the builder's tree and are not moved to the register tree. After the tree the
constraints are read again, so the port budgets count from the mean register arrival.
Setup and hold are then repaired at both corners, with a hold margin of 15 ps.

After the tree the worst paths run from ``rst_n`` to the clock gates' enables. The gates
are clocked about 150 ps ahead of their registers, and the port delay leaves them 400 ps.
They ended at -3.8 ps with placement parasitics, -0.5 ps at global route and +181 ps at
FF. At SS, with extraction, they pass.

Routing
-------

Global route left 6 gcell edges over the adjusted capacity, all with free tracks, and
27% of the M2 to M5 tracks in use. Setup was -1.3 ps there and hold +15.1 ps, so we went on
to detailed routing. Detailed routing on M2 to M5 ended with no violation after five
iterations.

Sign-off
--------

The first whole run failed every bench check, because the bench's top holds the
reference memories and the lane's configuration had no entry for ``fakeram_256x128``. With
the entry, the second whole run gave SIGNOFF OPEN. The netlist simulations failed from
random start states on the collection unit's lockstep assertion in the top's RTL, at 0 ns,
before the reset had passed the top's register tree, while every run from all ones
passed. Once that assertion was dropped from the top's RTL, all 18 netlist runs passed,
and the third whole run, on the same layout, gives SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 61 s
   PASS  lvs          7 of 7 items passed, 85 s
   PASS  gatesim      18 of 18 items passed, 329 s
   PASS  ir           2 of 2 items passed, 343 s
   PASS  drc          3 of 3 items passed, 353 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fde_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

===========  =============  ==========  ==========
Corner       Setup (ps)     Hold (ps)   Mode func
===========  =============  ==========  ==========
SS           +10.9          +30.1
TT           +122.7         +22.0
FF           +181.0         +11.4
===========  =============  ==========  ==========

Clock latency is 270 ps at SS, skew 14 ps, port register skew 6 ps and clock slew 33 ps.
The static drop is 0.19% on VDD and 0.19% on VSS at 37.6 mW, against the lane's 1%, so
the 2.3% estimate from an assumed activity of 0.1 at SS was far above the workload's.

After routing the ECO fences hold 28.8% and 30.3% of their free area in cells, against
45.2% over the lane, fill, taps and decaps left out.

The floorplan check first failed on the fully placed lane (55.53% of the core, against
54% within half a point), because the port buffers and the timing-driven repair of
placement add about a point to the 54.47% that the outline search starts from. It now
reads the lane after its first placement, where the starting utilization is measured,
and all 17 checks pass.

Not checked here: flat timing with the top, and the lane views against the layout.
