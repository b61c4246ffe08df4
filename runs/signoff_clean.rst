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
