Physical ECO of fde_lane
========================

The ECO floors the MMSE denominator and saturates the equalized output, as ``eco/rtl.patch`` gives it (commit 608cacf; an earlier version, commit 4e0addf, is described where it decided something). ``make fde_lane-eco`` applies it to the frozen lane's routed database without rebuilding the frozen lane. The patched copy is synthesized, the registers whose next state changed are found by simulating both netlists, and only their new logic is brought into the routed lane. It is placed with every other cell locked, routed incrementally and repaired where it misses, and the lane is filled again. The top keeps its frozen database and takes the ECO'd lane's views and GDS (``make minke_fde-eco``).

.. image:: fde_lane_eco.png
   :width: 480
   :alt: the ECO'd lane, with the added cells in red and the resized ones in yellow

The picture is written by ``make fde_lane-eco-picture`` from the ECO'd lane's final DEF. Wires, supply straps and fill are left out. Red marks the 177 cells that the frozen lane lacks and yellow the 3 that changed master. Nearly all lie in the two ECO fences, those of the reciprocal's first stage (upper grey box) and of cycle 20 (lower grey box), or beside the output port registers at the south edge.

Equivalence
-----------

The first run of the stage synthesized the patched copy afresh. That synthesis restructured multipliers that the patch does not touch, and sign-off's equiv check left 84 of their registers undecided, because the routed lane keeps the frozen structure of every unchanged register.

The frozen lane's synthesis now runs once more and writes how it built each operator, and make fails unless its netlist equals the frozen one byte for byte (it did, in ``build/fde_lane_eco/frozen_synth``). The patched copy is then synthesized with every operator built as those choices say. On the first version of the patch (commit e0b447d) 40 of 44 operators followed them, and equiv passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 60 s
   PASS  frozen       4 of 4 items passed, 60 s
   PASS  rtl          7 of 7 items passed, 230 s

On the reworked patch synthesis builds only 37 of 44 operators as the choices say, and equiv fails again on three multiply-adds of cycle 11 that the patch leaves as they were:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 726 s
         error registers: 45 of 2174 registers' next states are undecided: u_equalizer.coefficient_i_high_11[10], ...

The 45 registers are bits 6 to 22 of ``coefficient_i_high_11``, ``coefficient_i_low_11`` and ``coefficient_r_high_11``. We traced it in trial syntheses outside the flow. The reciprocal's part of the patch alone keeps all 44 operators, and so does the new first line of the equalizer alone, while the equalizer's new cycle 20 alone gives 37. In that build the synthesis estimate puts the inputs of every operator 0.031 ps later than in the frozen run (135.391 ps becomes 135.422 ps, and so on), and that shift is the only difference we found in its estimate report. Giving the estimate a smaller clock tree latency did not bring them back. The rtl check, against the ECO'd RTL, passed as it does for the frozen lane, with 519 of 6,784 compare points resting on random cycles.

The reworked patch also adds four single-bit flops (``over_*_20``, ``under_*_20``). The netlist patch took every new register for a bus bit and stopped on them. Such a register now takes the clock leaf, scan enable and fence of the register on its gated clock whose name shares the longest start with its own (commit 7f20693).

Operator choices keep only what synthesis agrees to follow, so the check no longer rests on them. The layout session's netlist patch also runs on the frozen lane's synthesized netlist, without placement, fences or scan, and ``make fde_lane-eco`` writes the result to ``build/fde_lane_eco/synth_patched/fde_lane.v``. ``[files] synth`` of the ECO configuration now names that netlist. A new register there keeps the plain master and the clock that the ECO'd synthesis gives it. The ECO'd synthesis is still the source of the patch. The routed lane and the patched netlist then hold the same frozen gates of every unchanged operator and cones copied from the same netlist, however synthesis builds the operators that the patch leaves alone.

On the patch of commit 4e0addf the netlist patch brings 202 cells into the synthesized netlist for 52 registers (48 changed, 4 added) and removes 49. On the current patch (commit 608cacf, which clamps into ``scaled_*_20`` and adds no register) synthesis builds 40 of 44 operators as the choices say, and the netlist patch brings in 166 cells for 50 registers and removes 18. Sign-off's equiv check on each patch and synthesis netlist:

=======  =========================  ==========================================  ======
Patch    ``[files] synth``          equiv                                       Time
=======  =========================  ==========================================  ======
4e0addf  ECO'd synthesis            fails, 45 of 2,174 registers undecided      630 s
4e0addf  patched frozen synthesis   passes, 6 of 6 items                        20 s
608cacf  ECO'd synthesis            passes, 6 of 6 items                        20 s
608cacf  patched frozen synthesis   passes, 6 of 6 items                        47 s
=======  =========================  ==========================================  ======

The rows of commit 4e0addf come from a build of that patch's ECO in a scratch folder, checked with copies of the ECO configuration that differ only in that folder and in ``[files] synth``. The last row comes from the run below, in which equiv shared the four cores with the other checks. On the current patch, with the patched frozen synthesis:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 12 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  frozen       4 of 4 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  rtl          7 of 7 items passed, 209 s
         note: not a full proof: 520 of 6772 compare points rest on 20000 random cycles (...)
   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=17512 die_area_um2=8066.8 core_area_um2=7887.2 cell_area_um2=2771.3 unmoved_share=0.99908

Its frozen check counts 177 cells added, 18 removed, 3 resized, none moved and 360 nets rerouted. The layout session reports setup +8.8 ps after routing and +9.3 ps after a hold repair, with hold at +0.8 ps.

``make fde_lane-eco-equivalence`` proves the patched synthesis netlist against the ECO'd RTL, as the lane's own equivalence check does for the frozen netlist, with ``scan_en`` at 0, the scan outputs taken off both designs and the ECO'd synthesis' stages as hints. It passed in under 20 s on the current patch, and in about a minute on that of commit 4e0addf, with its four new flops. ``make fde_lane-eco-equivalence-case`` turns an AND gate of the netlist into an OR gate, the frozen check's bad input, and the check finds it, as it must.

Figures
-------

The figures come from the first clean ``make signoff`` (clone of commit 673c311 with an empty build folder, 36 min 45 s), whose ECO'd levels failed only the record check, since the figures file had no rows for them yet, and from the whole runs of both ECO configurations with ``--record`` on that same build, which gave SIGNOFF PASS (the rows are in commit 73a4ecd). The ECO's own report, ``build/fde_lane_eco/eco.rpt``:

.. code-block:: text

   registers patched                        50
   frozen cells, fill aside              21004
   cells added                             177
   cells removed                            18
   cells resized                             3
   cells moved                               0
   unmoved share                         99.91%
   nets with wires taken up                329
   setup, frozen lane                     10.3 ps
   setup, patched and routed               8.8 ps
   hold, frozen lane                       0.6 ps
   hold, patched and routed                0.5 ps
   hold, repaired                          0.8 ps

Its slacks come from the layout tool's own extraction in one session, so they read lower than sign-off's. Sign-off's figures:

==========================================  ===============  ===============  ======================
Figure                                      Frozen lane      ECO'd lane       Check
==========================================  ===============  ===============  ======================
Placed cells                                19,567           19,726           ``placement``
Cells added, removed, resized, moved        n/a              177, 18, 3, 0    ``frozen``
Nets rerouted                               n/a              360              ``frozen``
Unmoved share (at least 97%)                n/a              99.908%          ``goals``
Ports, pins, outline                        n/a              0 changes        ``frozen``
Cell area (um^2)                            2,756.1          2,771.3          ``placement``
Setup, func, SS (ps)                        +14.3            +14.0            ``slack``
Setup, shift, SS (ps)                       +4,114.3         +4,114.0         ``slack``
Hold, func, SS (ps)                         +16.1            +31.9            ``slack``
Hold, func, FF (ps)                         +3.6             +12.0            ``slack``
Port skew at SS (ps, at most 44.4)          10.3             10.3             ``clocks``
Static drop, VDD (at most 0.5%)             0.201%           0.201%           ``ir``
Static drop, VSS (at most 0.5%)             0.148%           0.148%           ``ir``
Power, workload at TT (mW)                  37.53            37.53            ``power``
Wire length (um)                            96,056           96,846           ``routing``
Mutants caught, all and control             28/30, 15/20     29/30, 15/20     ``mutants``
==========================================  ===============  ===============  ======================

The worst setup path of both lanes runs from ``rst_n`` to the enable of ``u_update.u_gate_5``, which the ECO does not touch. The hold repair added buffers on the frozen lane's least hold path (``ref_data[26]``), so hold at FF rose from +3.6 to +12.0 ps. Sign-off counts 360 nets rerouted against the 329 whose wires the ECO took up, because the router also moves the wires of neighbouring nets. The drop is unchanged to the microvolt, since the worst points lie at clock buffers far from the new cells. The scan chains read 542, 543, 542 and 543 flops, as frozen, since the patch adds no register.

The ECO'd top keeps the frozen top's netlist and DEF (its frozen check finds 0 changes of ports and netlist, and ``make minke_fde-eco-check`` holds the DEF byte for byte) and takes the ECO'd lane's views and GDS. Its whole run gives the frozen top's figures: setup +62.9 ps at SS, hold +14.1 ps at FF, drop 0.695% on VDD and 1.174% on VSS, lane load 39.1 mW.

What was run
------------

In the clean ``make signoff`` and the ``--record`` runs on its build: both ECO'd levels' whole sign-off runs (SIGNOFF PASS, with the record check not applicable in the ``--record`` runs); ``make fde_lane-eco-equivalence`` and its case; ``make scan-shift-lane-eco`` and ``scan-shift-top-eco`` (all 19 chains); ``make xprop-eco``; and, after the ``--record`` runs, ``make flat-timing-eco`` (func setup +14.9 ps at SS, hold +13.3 ps at FF), ``make clock-skew-eco`` and ``make targets-eco`` (SLVT 0% at both levels; drop of both levels 0.896% on VDD and 1.322% on VSS), all passing. A second clean ``make signoff`` at commit 73a4ecd is recorded in ``runs/signoff_clean.rst``.

Not run: the lane's DRC saw 36 of its 88 windows in each run, the command's default draw.
