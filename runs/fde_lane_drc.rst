DRC inside the lanes at the top
===============================

The top's fourth whole sign-off run (commit a330385) failed drc on two M4 rules, with every marker inside a lane:

.. code-block:: text

   fail rule/M4.W.3: 885 markers  (M4 vertical width may not be an even integer multiple of its minimum width)
   fail rule/M4.S.2: 4 markers    (min. horizontal spacing between M4: 40 nm)

The lane's own runs passed, so both were listed as 'tool:' rows: the sign-off draws a black box's LEF pins only for the macros of the level's own database, not for the SRAMs inside a hardened lane's GDS.

Diagnosis
---------

Each M4.W.3 marker was a 96 nm vertical edge at x = 28.215, 28.431, 29.565 um and so on, in pairs 0.216 um apart, the width of the lane's M5 straps. They were the M4 pads of the grid's bar vias (``via4_5_216_96_2_1``, two 216 x 24 nm cuts with 7 nm of enclosure), which fill the SRAMs' 96 nm supply bars. Inside the lane's own run the pad merges with the bar drawn from the SRAM's LEF; in the top's GDS the bar is absent and the pad stands alone, 96 nm tall, four times the M4 width. The 4 M4.S.2 markers lay in ``u_lane3`` at ``g_received[2]`` (flipped in x): a pad that the grid had clipped to the bar's end, 24 nm from the wire that reaches the SRAM's signal pin at 8.496 to 8.520 um, which lies in line with the bar. So the class was the lane's own shapes, not only the tool's view of them.

Fix
---

The lane's grid no longer joins the SRAM bars by pdngen's connection, which fills the whole bar. ``flow/fde_lane/sram_vias.tcl`` (run after the grid) finds every M5 strap of a net that crosses an M4 supply bar of the same net on an SRAM, by query, and places one via of its own at each crossing: a single 216 x 24 nm cut with a 72 nm M4 pad, three M4 widths, centred in the bar. Inside the lane the pad lies within the bar, and alone it is legal. Straps that cross a bar's end, where the SRAM's signal pins lie 24 nm beyond it, get no via.

On the lane's floorplan this placed 1,595 vias, at the same places as 1,595 of the grid's 1,650; the 55 others were at bar ends.

Figures after
-------------

============================================================  =============  =============
Run                                                           M4.W.3         M4.S.2
============================================================  =============  =============
top, fourth whole run, commit a330385 (110 windows)           885            4
top, sixth whole run, commit 6afd532 (110 windows)            0              0
top, ``--only drc --seed 1`` and ``--seed 2`` (110 and 109)   0              0
lane, fourth whole run, commit 1cbb531, and seeds 1 to 7      0              0
============================================================  =============  =============

The three top draws covered 329 of the top's 546 windows, 50 of them over a lane SRAM, where every earlier marker lay. The lane's eight draws covered 65 of its 88 windows. The 23 that no draw took lie mostly over its SRAM columns (x = 0 to 10, 30 to 50 and 70 to 90 um, y above 30 um), and we did not find how the command picks its windows, so the lane's own DRC does not stand in for those; the top's draws do cover SRAM windows of all four copies. Every run passed drc. The markers that remain in every run are in the rules that stock blocks break too, which the command does not judge.

Both 'tool:' rows were removed from ``signoff/pending``. The lane's fourth whole run passes with the new vias (ir 0.20% on VDD, 0.15% on VSS), and the SRAMs' grid check passes.
