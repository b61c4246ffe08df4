Clean make signoff
==================

``make signoff`` rebuilds every level from the committed files, the ECO included, runs the sign-off command on each and then every own check. We ran it twice from a fresh clone with ``build/`` linked to an empty folder under /var/cache. CI ran beside run 1 on six other cores; run 2 ran alone.

=======  ==========  ========  ===============================================================
Run      Commit      Time      Result
=======  ==========  ========  ===============================================================
1        673c311     36:45     every frozen step and own check passed; both ECO'd levels failed only ``record``
2        73a4ecd     30:00     SIGNOFF PASS at all four configurations, every own check passed
=======  ==========  ========  ===============================================================

Run 1 failed the ECO'd levels' record check because ``runs/signoff.csv`` had no rows for them yet, and the ECO'd top failed ``levels`` as a result. Whole runs of both ECO configurations with ``--record`` on that run's build gave SIGNOFF PASS, and the rows they wrote were committed as 73a4ecd, which changed nothing else. Run 2 is the release run. The lines below are from its log (``runs/signoff_clean.txt`` holds them in order):

.. code-block:: text

   SIGNOFF PASS fde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS minke_fde: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fde_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS minke_fde_eco: 31 passed; not applicable: antenna, rebuilt, faults
   FLAT func SS setup 14.9 ps hold 31.9 ps PASS
   FLAT func FF setup 239.6 ps hold 13.3 ps PASS
   PASS drop:VDD 0.896% over 2 levels (at most 3%)
   PASS drop:VSS 1.322% over 2 levels (at most 3%)
   make signoff: every level and every own check passed

===========================  ==============  ==============  ==============  ==============
Figure                       fde_lane        minke_fde       fde_lane_eco    minke_fde_eco
===========================  ==============  ==============  ==============  ==============
Setup, func, SS (ps)         +14.3           +62.9           +14.0           +62.9
Hold, worst corner (ps)      +3.6 (FF)       +14.1 (FF)      +12.0 (FF)      +14.1 (FF)
Static drop VDD / VSS        0.201 / 0.148%  0.695 / 1.173%  0.201 / 0.148%  0.695 / 1.174%
Power, workload at TT (mW)   37.53           178.28          37.53           178.30
Synthesized cells            17,364          5,919           17,512          5,919
Placed cells                 19,567          12,271          19,726          12,271
Unmoved share                n/a             n/a             99.908%         n/a
===========================  ==============  ==============  ==============  ==============

The own checks of the same run: scan shift through all 19 chains on both designs, the four-state reset check on the frozen and the ECO'd RTL, flat timing on both (func setup +14.9 ps at SS, hold +13.3 ps at FF), clock skew on both, the SLVT share (0% at both levels) and the summed drop, the deep-fade run failing on the frozen RTL (3,172 floored and 2,016 saturated bins on the ECO'd copy), and the ECO'd lane's own equivalence with its failing case.

``make handoff`` then built the 60 views of both levels, frozen and ECO'd, with their checksum lists, in 60 s on run 2's build, and in 61 s on run 1's before. CI (``make ci``) passed from a fresh clone with an empty HOME in 12 min 58 s at commit 673c311, on six cores beside run 1.

Release 1.1
-----------

``make signoff`` now builds release 1.0, frozen and after the ECO, and then the gated levels of release 1.1 from synthesis, and runs the sign-off command and the own checks on each. We ran it from fresh clones with ``build/`` linked to an empty folder under /var/cache. CI ran beside each run on seven other cores, from a fresh clone: beside run 3 at a later commit that adds only the gated levels' early sign-off to CI, where it passed in 12 minutes, and beside run 4 at the same commit, where it passed in 13 min 55 s.

=======  ==========  ========  ===============================================================
Run      Commit      Time      Result
=======  ==========  ========  ===============================================================
3        7a9b3ef     51:24     SIGNOFF PASS at all six configurations; every own check passed but the gated lane's floorplan check
4        eeb5b4a     52:29     SIGNOFF PASS at all six configurations, every own check passed
=======  ==========  ========  ===============================================================

Run 4 is the release run of release 1.1. A run of the same build steps at commit 38f9f47, which differs from eeb5b4a only in how the flow names the lane's synthesis effort, was stopped after 20 minutes. By then release 1.0's lane had given SIGNOFF PASS with its figures of before, and the synthesized and final netlists of both release 1.0 levels and the ECO's synthesized netlists equalled the working build's. The gated lane's netlist is the same byte for byte under both names.

Run 3
~~~~~

The clone has no lock folder beside it, so the lock check reads N/A there. In the working checkout it passes on all six configurations. The gated lane's floorplan check fails on its starting utilization alone (54.98% at the first placement against 54% within half a point), which ``signoff/pending`` lists, so ``make signoff`` ends with ``failed: fde_lane_gated-check``. The record check passed at all six configurations, so every main figure lies within 2% of ``runs/signoff.csv``, and the flat timing and drop figures of release 1.0 equal those of the release 1.0 run. The lines below are from its log (``runs/signoff_clean_3.txt`` holds them in order):

.. code-block:: text

   SIGNOFF PASS fde_lane_gated: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS minke_fde_gated: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SRAM CLOCKS PASS: 5 SRAMs, each through its own gate
   SRAM CLOCKS PASS: 2 SRAMs, each through its own gate
   CASE sram_clock_bypass: the SRAM clock check fails, as it must
   FLOORPLAN FAIL: 16 of 17 checks passed
   FLOORPLAN PASS: 94 of 94 checks passed
   FLAT func SS setup 10.7 ps hold 26.6 ps PASS
   FLAT func FF setup 209.0 ps hold 12.3 ps PASS
   PASS drop:VDD 0.986% over 2 levels (at most 3%)
   PASS drop:VSS 1.467% over 2 levels (at most 3%)
   make signoff: failed: fde_lane_gated-check

===========================  ==============  ==============
Figure                       fde_lane_gated  minke_fde_gated
===========================  ==============  ==============
Setup, func, SS (ps)         +17.0           +15.6
Hold, worst corner (ps)      +13.7 (FF)      +13.5 (FF)
Static drop VDD / VSS        0.200 / 0.144%  0.787 / 1.324%
Power over the frame (mW)    42.46           196.12
Synthesized cells            17,735          5,837
Placed cells                 19,857          12,785
===========================  ==============  ==============

The own checks of the gated levels in the same run: the SRAM clock check at both levels and its failing case, the top's floorplan check, scan shift through all 19 chains, the four-state reset check on the gated RTL, flat timing, clock skew, the SLVT share (0% at both levels) and the summed drop.

Run 4
~~~~~

The gated lane is now synthesized at high effort and repaired to higher margins (``runs/fde_lane_gated.rst``, runs 4 and 5), and its starting utilization is 53.92%, so its floorplan check passes and ``signoff/pending`` is empty. The lock check reads N/A in the clone, as in run 3, and passes on all six configurations in the working checkout. Every sign-off figure of the six configurations equals that of the working build from which ``runs/signoff.csv`` was recorded, and release 1.0's figures, flat timing and drop equal those of runs 2 and 3. The lines below are from its log (``runs/signoff_clean_4.txt`` holds them in order):

.. code-block:: text

   SIGNOFF PASS fde_lane_gated: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS minke_fde_gated: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SRAM CLOCKS PASS: 5 SRAMs, each through its own gate
   SRAM CLOCKS PASS: 2 SRAMs, each through its own gate
   CASE sram_clock_bypass: the SRAM clock check fails, as it must
   FLOORPLAN PASS: 17 of 17 checks passed
   FLOORPLAN PASS: 94 of 94 checks passed
   FLAT func SS setup 26.3 ps hold 31.0 ps PASS
   FLAT func FF setup 233.3 ps hold 9.4 ps PASS
   PASS drop:VDD 1.016% over 2 levels (at most 3%)
   PASS drop:VSS 1.481% over 2 levels (at most 3%)
   make signoff: every level and every own check passed

===========================  ==============  ===============
Figure                       fde_lane_gated  minke_fde_gated
===========================  ==============  ===============
Setup, func, SS (ps)         +9.9            +63.1
Hold, worst corner (ps)      +9.4 (FF)       +13.2 (FF)
Static drop VDD / VSS        0.230 / 0.158%  0.786 / 1.323%
Power over the frame (mW)    42.42           196.03
Synthesized cells            16,760          5,911
Placed cells                 19,253          12,749
===========================  ==============  ===============

The own checks of the gated levels in the same run: the SRAM clock check at both levels and its failing case, both floorplan checks, scan shift through all 19 chains, the four-state reset check on the gated RTL, flat timing, clock skew (at SS from -1.7 to +23.2 ps, at FF from -4.6 to +9.9 ps against 44.4 ps), the SLVT share (0% at both levels) and the summed drop. ``make handoff-gated`` built the gated levels' views on the working build of the same design.

Release 1.2
-----------

``make signoff`` now also builds the fast levels of release 1.2 from synthesis after the gated ones, and runs the sign-off command and the own checks on them. We ran it once from a fresh clone at the release commit with ``build/`` linked to an empty folder under /var/cache. CI passed beside it from another fresh clone at the same commit, with an empty HOME, on seven other cores, in 17 min 6 s.

=======  ==========  ========  ===============================================================
Run      Commit      Time      Result
=======  ==========  ========  ===============================================================
5        3822c57     73:48     SIGNOFF PASS at all eight configurations, every own check passed
=======  ==========  ========  ===============================================================

Run 5
~~~~~

The lock check reads N/A in the clone, which has no lock folder beside it, and passes on all eight configurations in the working checkout. ``signoff/pending`` is empty. Every sign-off figure of the eight configurations equals that of the working build from which ``runs/signoff.csv`` was recorded, and the flat timing, clock skew and drop of releases 1.0 and 1.1 equal those of run 4. The fast levels' Vt recovery and hold take-back printed the same lines as in the working build (``runs/minke_fde_fast_takeback.txt`` lists every buffer that the take-back removed). The lines below are from its log (``runs/signoff_clean_5.txt`` holds them in order):

.. code-block:: text

   Vt recovery: 2932 of 4488 SLVT cells back to LVT, SLVT 1556 of 19593 cells (7.9%) from 4488 (22.9%), worst setup 25.0 ps from 27.2 ps
   SIGNOFF PASS fde_lane_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   Hold take-back: 118 hold buffers removed on 181 ports, 1555.2 ps of early delay, in 2 rounds
   SIGNOFF PASS minke_fde_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS utilization: 54.15% of 7887.2 um2, target 54.0 within 0.5 points
   FLAT func SS setup 9.4 ps hold 29.2 ps PASS
   FLAT func FF setup 151.5 ps hold 14.3 ps PASS
   CLOCK SKEW PASS
   PASS slvt:fde_lane 7.9% of 19593 cells (1556 SLVT, at most 25%)
   PASS slvt:minke_fde 13.5% of 13231 cells (1789 SLVT, at most 25%)
   PASS drop:VDD 1.028% over 2 levels (at most 3%)
   PASS drop:VSS 1.583% over 2 levels (at most 3%)
   make signoff: every level and every own check passed

===========================  ==============  ===============
Figure                       fde_lane_fast   minke_fde_fast
===========================  ==============  ===============
Setup, func, SS (ps)         +27.3           +16.1
Setup, shift, SS (ns)        +4.21           +5.38
Hold, worst corner (ps)      +16.9 (FF)      +14.3 (FF)
Static drop VDD / VSS        0.188 / 0.170%  0.841 / 1.413%
Power over the frame (mW)    45.34           208.72
SLVT share                   7.9%            13.5%
Synthesized cells            16,937          6,265
Placed cells                 19,593          13,231
===========================  ==============  ===============

The own checks of the fast levels in the same run: the SRAM clock check at both levels, both floorplan checks, scan shift through all 19 chains, the four-state reset check on the fast RTL, flat timing in both modes at SS and FF, clock skew at the lane boundary within 40 ps (SS -18.1 to +8.7 ps, FF -10.3 to +20.3 ps), the SLVT share and the summed drop. ``make handoff-fast-views`` then built the fast levels' 30 views, Liberty at 1.25 GHz among them, with their checksum list, in 40 s on this run's build.

Release 1.3
-----------

``make signoff`` now also builds the spares levels of release 1.3 from synthesis after the fast ones, and runs the sign-off command and the own checks on them, the spare check and its two bad cases among them. We ran it once from a fresh clone at the release commit with ``build/`` linked to an empty folder under /var/cache. CI passed beside it from another fresh clone at the same commit, with an empty HOME, on seven other cores, in 20 min 23 s, and in 12 min 57 s on its own eight cores after it.

=======  ==========  ========  ===============================================================
Run      Commit      Time      Result
=======  ==========  ========  ===============================================================
6        58178f6     87:27     SIGNOFF PASS at all ten configurations, every own check passed
=======  ==========  ========  ===============================================================

Run 6
~~~~~

The lock check reads N/A in the clone and passes on all ten configurations in the working checkout. ``signoff/pending`` is empty. Every sign-off figure of the ten configurations equals that of the working build from which ``runs/signoff.csv`` was recorded, the run times of the simulations aside, and the flat timing, clock skew and drop of releases 1.0 to 1.2 equal those of run 5. The spares levels' insertion, Vt recovery and take-back printed the same lines as in the working build (``runs/minke_fde_spares_takeback.txt`` lists every buffer that the take-backs removed, and ``runs/fde_lane_spares_pool.txt`` and ``runs/minke_fde_spares_pool.txt`` hold the spare check's reports). The lines below are from its log (``runs/signoff_clean_6.txt`` holds them in order):

.. code-block:: text

   Vt recovery: 4590 of 6565 SLVT cells back to LVT, SLVT 1986 of 19782 cells (10.0%) from 6576 (33.2%), worst setup 24.7 ps from 24.6 ps
   SIGNOFF PASS fde_lane_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   Hold take-back: 41 hold buffers removed on 181 ports, 665.6 ps of early delay, in 1 rounds
   Output take-back: 9 hold buffers removed on 19 ports, 151.7 ps of early delay, in 2 rounds
   SIGNOFF PASS minke_fde_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults
   Reach: 25.11 um (limit 30 um), worst cell u_update.square_r_8[16]$_DFF_P_ at (42.90, 0.68) um, nearest complete cluster 04
   Reach: 26.14 um (limit 30 um), worst cell load_slew22653 at (25.35, 40.09) um, nearest complete cluster 01
   CASE spares: the check fails on both bad databases, as it must
   PASS utilization: 54.15% of 7887.2 um2, target 54.0 within 0.5 points
   FLAT func SS setup 17.9 ps hold 22.4 ps PASS
   FLAT func FF setup 144.5 ps hold 9.3 ps PASS
   CLOCK SKEW PASS
   PASS slvt:fde_lane 10.0% of 19782 cells (1986 SLVT, at most 25%)
   PASS slvt:minke_fde 19.8% of 13864 cells (2748 SLVT, at most 25%)
   PASS drop:VDD 1.031% over 2 levels (at most 3%)
   PASS drop:VSS 1.625% over 2 levels (at most 3%)
   make signoff: every level and every own check passed

===========================  ===============  ================
Figure                       fde_lane_spares  minke_fde_spares
===========================  ===============  ================
Setup, func, SS (ps)         +29.5            +7.3
Setup, shift, SS (ns)        +4.23            +5.32
Hold, worst corner (ps)      +17.3 (FF)       +9.4 (FF)
Static drop VDD / VSS        0.191 / 0.212%   0.841 / 1.413%
Power over the frame (mW)    45.35            209.41
SLVT share                   10.0%            19.8%
Synthesized cells            16,937           6,328
Placed cells                 19,782           13,864
Spare cells, clusters        273, 13          630, 45
Reach                        25.1 um          26.1 um
===========================  ===============  ================

The own checks of the spares levels in the same run: the spare check on both final levels and its two bad cases on the final lane, the SRAM clock check at both levels, both floorplan checks, scan shift through all 19 chains with the 52 spare flops of each lane and the 90 of the top left out of the count, the four-state reset check on the fast RTL, flat timing in both modes at SS and FF, clock skew at the lane boundary within 40 ps (SS -1.8 to +23.2 ps, FF -17.5 to +6.9 ps), the SLVT share and the summed drop. The lane's Vt recovery found 33.2% SLVT after the repair and left 10.0%. ``make handoff-spares-views`` then built the spares levels' 30 views with their checksum list, in 46 s on this run's build.

Release 1.4
-----------

``make signoff`` now also builds release 1.4's metal top after the spares levels, on release 1.3's routed top, and runs the sign-off command and the own checks on it, the mask comparison, the held-net check and the paths of the change among them, each with its bad case. We ran it once from a fresh clone at the release commit with ``build/`` linked to an empty folder under /var/cache. CI passed after it from another fresh clone at the same commit, with an empty HOME, on its own eight cores, in 17 min 12 s.

=======  ==========  ========  =====================================================================================
Run      Commit      Time      Result
=======  ==========  ========  =====================================================================================
7        6c720a5     110:31    SIGNOFF PASS at the ten configurations of releases 1.0 to 1.3; SIGNOFF OPEN at ``minke_fde_metal``, whose one open item is the frozen check's M1 comparison (``signoff/pending``); every own check passed
=======  ==========  ========  =====================================================================================

Run 7
~~~~~

Every sign-off figure of the eleven configurations equals that of the working build, from which ``runs/signoff.csv`` was recorded, the run times of the simulations aside, and releases 1.0 to 1.3 gave the figures of run 6. The metal stage took the same 57 spares and routed the same 120 nets as in the working build, and its DEF and netlist came out the same byte for byte. The record check of the metal top compared its figures with ``runs/signoff.csv`` and passed. The lock check reads N/A in the clone and passes on all eleven configurations in the working checkout. The lines below are from its log (``runs/signoff_clean_7.txt`` holds them in order):

.. code-block:: text

   SIGNOFF PASS minke_fde_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults
   metal change: 57 spare cells used
   metal change: 120 nets to route
   SIGNOFF OPEN minke_fde_metal (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults
   MASKS PASS: every layer but M2, V1, V2, M3, V3, M4 is unchanged
   HELD PASS: every net that the change does not list is as in the base, clock nets included
   PATHS func SS worst 18.0 ps PASS
   PATHS func FF worst 19.2 ps PASS
   PASS scan:chain16: 701 flops on clk, expected 1 to 701 on clk (the level's own limit, 700 elsewhere)
   FLAT func SS setup 17.8 ps hold 22.3 ps PASS
   FLAT func FF setup 144.4 ps hold 9.1 ps PASS
   PASS drop:VSS 1.625% over 2 levels (at most 3%)
   NEW CASES ON RELEASE 1.3: every run fails, on DEC_PARTIAL and REVISION alone
   make signoff: every level and every own check passed

Note that ``make signoff`` counts a step as passed when it exits 0, and the sign-off command exits 0 for SIGNOFF OPEN, so its last line does not tell PASS from OPEN. The verdict lines above do.

===========================  ================
Figure                       minke_fde_metal
===========================  ================
Setup, func, SS (ps)         +7.3
Setup, shift, SS (ns)        +5.23
Hold, worst corner (ps)      +9.4 (FF)
Static drop VDD / VSS        0.841 / 1.414%
Power over the frame (mW)    209.41
SLVT share                   19.8%
Synthesized cells            6,342
Placed cells                 13,864
Spares used, clusters        57, 13
Nets rerouted                120
===========================  ================

The own checks of the metal top in the same run: the mask comparison with release 1.3 and its two bad layouts, the held-net check and its case, the paths of the change in both modes at SS and FF and their case, the spare check with the used spares listed and its cases, the SRAM clock check, the floorplan check and scan shift through all 19 chains with 701 flops on chain 16, each with its case at 700, the four-state reset check that reads ``STATUS[5]`` and its case, flat timing in both modes at SS and FF, clock skew within 40 ps, the SLVT share and summed drop, and the new bench runs failing on release 1.3's RTL on the new function alone.

Release 1.5
-----------

``make signoff`` now also writes each level's timing views after its sign-off run, signs off every top on its lane's corrected views, runs the view check on every level last, and ends with a count of the verdicts. We ran it three times from a fresh clone with ``build/`` linked to an empty folder under /var/cache. Run 8 was at the commit that added the check. Its own failing cases then moved to ``tests/cases/`` (CI's target alone changed), so run 9 became the release run of the first corrected writer. The writer then gave each input its effective capacitance (``runs/views.rst``, cause 5), and run 10 is the release run. CI passed beside each, on seven other cores: 21 min 28 s beside run 8, 18 min 56 s beside run 9 and 18 min 27 s beside run 10.

=======  ==========  ========  =====================================================================================
Run      Commit      Time      Result
=======  ==========  ========  =====================================================================================
8        92ef28d     103:18    10 SIGNOFF PASS, 1 SIGNOFF OPEN (``minke_fde_metal``, its M1 item), 5 VIEWS CHECK PASS, 6 VIEWS CHECK OPEN (the two listed items); every own check passed
9        268c96b     94:05     the same verdicts and figures as run 8; every own check passed
10       6834e62     100:06    the same sign-off verdicts and figures as run 9; 5 VIEWS CHECK PASS, 6 VIEWS CHECK OPEN (``views-top-midpoint`` alone); every own check passed
=======  ==========  ========  =====================================================================================

Run 9
~~~~~

Every sign-off figure of the eleven configurations equals run 8's, the run times of the simulations aside, and the final DEF and netlist of every level and every view check report equal the working build's byte for byte, so releases 1.0 to 1.4 rebuilt as they were. Against release 1.4 no timing figure moved: each top's worst setup and hold paths are top paths. The tops' power moved by less than 0.001 mW, since the corrected lane views give the lane pins their sign-off capacitance (``minke_fde_metal`` 209.41410 to 209.41349 mW, ``minke_fde_fast`` 208.71856 to 208.71808 mW, ``minke_fde_gated`` 196.02680 to 196.02641 mW), and ``runs/signoff.csv`` holds the new figures. The record check passed at every level. The lock check reads N/A in the clone and passes on all eleven configurations in the working checkout. The lines below are from its log (``runs/signoff_clean_9.txt`` holds these and others in order):

.. code-block:: text

   SIGNOFF PASS fde_lane_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS minke_fde_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN minke_fde_metal (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults
   VIEWS CHECK PASS fde_lane_spares: 0 failures
   VIEWS CHECK OPEN minke_fde_fast: 0 failures; open on the pending list: views-top-midpoint 6, views-top-slack 12
   VIEWS CHECK OPEN minke_fde_metal: 0 failures; open on the pending list: views-top-midpoint 18
   make signoff: 10 SIGNOFF PASS, 1 SIGNOFF OPEN, 5 VIEWS CHECK PASS, 6 VIEWS CHECK OPEN, every own check passed

The figures of the view check are in ``runs/views.rst``.

Run 10
~~~~~~

Every sign-off figure of the eleven configurations equals run 9's, the run times of the simulations aside, so the lane views with the inputs' effective capacitance moved no setup, hold, power or drop figure of any top at the precision of ``runs/signoff.csv``; the record check passed at every level. The final DEF and netlist of every level, every view and clock-port file in ``build/LEVEL/signoff_views`` and every view check report equal the working build's byte for byte. The view check now reads OPEN at the six tops on ``views-top-midpoint`` alone, and the fast top's ``s_axi_araddr[7]`` reads within the bars. ``minke_fde_metal`` stays OPEN on its frozen M1 item, which the command reads as before (118 changes on M1, each a new V1 via; the check alone gave the same in the working build first). The lock check reads N/A in the clone and passes on all eleven configurations in the working checkout. The lines below are from its log (``runs/signoff_clean_10.txt`` holds these and others in order):

.. code-block:: text

   SIGNOFF PASS minke_fde_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN minke_fde_metal (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults
   VIEWS CHECK PASS fde_lane_spares: 0 failures
   VIEWS CHECK OPEN minke_fde_fast: 0 failures; open on the pending list: views-top-midpoint 6
   VIEWS CHECK OPEN minke_fde_metal: 0 failures; open on the pending list: views-top-midpoint 18
   make signoff: 10 SIGNOFF PASS, 1 SIGNOFF OPEN, 5 VIEWS CHECK PASS, 6 VIEWS CHECK OPEN, every own check passed

The figures of the view check are in ``runs/views.rst``.

Release 1.6
-----------

``make signoff`` now also builds the compact levels of release 1.6 from synthesis after release 1.4's metal top, runs the sign-off command and the own checks on them (the compact floorplan cases and the bump map's overlap case among them), and checks their views with the others. We ran it once from a fresh clone at the release commit with ``build/`` linked to an empty folder under /var/cache, and with the specification's locked files beside the clone, so that the lock check ran at every level. CI passed from another fresh clone at the same commit with an empty HOME, on eight other cores beside it, in 21 min 18 s, and in 16 min 53 s from a fresh clone at commit d30ec86, which changes only documents and records, on its own eight cores after it.

=======  ==========  ========  =====================================================================================
Run      Commit      Time      Result
=======  ==========  ========  =====================================================================================
11       540f9f2     122:07    12 SIGNOFF PASS, 1 SIGNOFF OPEN (``minke_fde_metal``, its M1 item), 7 VIEWS CHECK PASS, 6 VIEWS CHECK OPEN (``views-top-midpoint`` at the six released tops); every own check passed
=======  ==========  ========  =====================================================================================

Run 11
~~~~~~

Both compact levels gave SIGNOFF PASS, and the view check passes at both. The lock check passed at all thirteen configurations, so every released level counts one more passed item than in run 10, and the record check passed at every level, so every sign-off figure equals ``runs/signoff.csv``: the eleven released configurations' figures are run 10's, and the compact levels' are the working build's (``runs/compact.rst``). The final DEF and netlist of all thirteen levels, every view and clock-port file in ``build/LEVEL/signoff_views`` and every view check report equal the working build's byte for byte, so releases 1.0 to 1.5 rebuilt exactly as they were, and the compact levels as recorded. ``make handoff`` then wrote the views of all seven states, the compact one among them, in 21 s. The lines below are from its log (``runs/signoff_clean_11.txt`` holds these and others in order):

.. code-block:: text

   SIGNOFF PASS fde_lane_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS minke_fde_compact: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN minke_fde_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
   PASS utilization: 65.45% of 6525.3 um2, target 65.4 within 0.5 points, the level's frozen value (the specification's 54.0 is the base block's)
   CASE compact top: failed on each bad layout and setting, as expected
   The bump map fails on release 1.0's lattice on the compact die and passes centred, as it must
   VIEWS CHECK PASS fde_lane_compact: 0 failures
   VIEWS CHECK PASS minke_fde_compact: 0 failures
   make signoff: 12 SIGNOFF PASS, 1 SIGNOFF OPEN, 7 VIEWS CHECK PASS, 6 VIEWS CHECK OPEN, every own check passed
