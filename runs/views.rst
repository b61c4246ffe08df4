Timing views against the layout, release 1.5
============================================

Release 1.5 writes every level's timing views again from sign-off's extraction and judges them against flat timing of the layout (``make views-check``, ``scripts/views_check.py``). A session of ``scripts/views_timing.tcl`` times one side at one corner under one context's clock-port constraints: flat timing of the top and its four lanes from both levels' sign-off netlists and extractions, the top's netlist with the lane's view, or a view as a single instance. Both sides of each comparison read the same constraints, which carry the level's own mean register arrival as a number on the clock ports, as the hand-off SDC does. The check compares the worst setup and hold slack of every port, and of every lane pin in each of the four copies, edge by edge, at SS, TT and FF, in ``func``, ``shift`` and ``scan_en``. The functional lane view, which the tops' sign-off reads in both modes, is judged in ``func`` and in ``shift``. Clock insertion is judged at the clock pin's slew in the top: the midpoint of the view's tree bounds against the mean register arrival, and each bound against the earliest early and latest late arrival of every clock sink, each within 5 ps.

Figures are those of the clean ``make signoff`` of release 1.5 (``runs/signoff_clean.rst``, run 10, commit 6834e62), whose views and view check reports equal the working build's byte for byte, unless a run below names another build. Run 9 (commit 268c96b) checked the first corrected writer, without cause 5's fix. The paths of the causes were read in the working build, whose layouts are the clean run's.

Results
-------

Every lane view reads every lane pin of every copy within +1.2 and -8.5 ps of flat timing, in every context and at every corner, and within +1.2 and -1.6 ps on every pin but ``scan_en``. Every lane view reads the lane's own ports within +0.3 and -8.0 ps. The tops' views read their ports within +3.1 and -7.5 ps. The lane views' tree bounds agree with flat timing within 0.4 ps and their midpoints lie within 4.2 ps of the mean; the tops' bounds agree within 3.7 ps. One item misses a bar and stands in ``signoff/pending``: the midpoint of the tops' ``clk`` bounds (up to +44.4 ps). The fast grade's ``s_axi_araddr[7]``, whose hold read 5.7 ps optimistic on the first corrected writer, reads within bars since the writer gives each input its effective capacitance (cause 5). No view is more than 10 ps pessimistic anywhere.

.. include:: views_table.rst

One corner a session
--------------------

Every view is written in a timing session that loads one corner's libraries, since with several loaded the fast view takes the slow corner's delays and hides hold at the level above. The released flows' views are written the same way (``flow/fde_lane/views.tcl``). In both, the spares lane's clock-to-output arc to ``eq_valid`` at the smallest load and slew reads 387.9 ps in the SS view and 205.3 ps in the FF view of the corrected writer, and 391.1 and 206.1 ps in the released flow's, so no fast view carries slow delays.

The reference
-------------

The top's budgets count from the mean arrival of the top's own registers, as its sign-off counts them. Flat timing over every register of the block, the lanes' included, gives another mean, and the difference is the reference difference that made a 5 ps bar meaningless before the clock-port constraints (design review, row 41):

====================  ================  ================  ================
Top                   SS                TT                FF
====================  ================  ================  ================
``minke_fde``         -6.8 ps           -4.1 ps           -1.8 ps
``minke_fde_eco``     -6.9 ps           -4.1 ps           -1.8 ps
``minke_fde_gated``   -6.9 ps           -3.5 ps           -1.6 ps
``minke_fde_fast``    +3.5 ps           -0.3 ps           -1.8 ps
``minke_fde_spares``  -12.1 ps          -3.4 ps           +1.5 ps
``minke_fde_metal``   -12.1 ps          -3.4 ps           +1.5 ps
====================  ================  ================  ================

Cause 1: the scan output gap was the timers' reading of the reference
---------------------------------------------------------------------

Since release 1.2 the top's sign-off read the lanes' ``scan_out`` paths about 50 ps better than flat timing, and release 1.3's flow pads those ports by 60 ps. We timed one path side by side: ``u_lane2`` scan output 0 to ``scan_out[8]`` of the fast top at SS in ``func``, with the same netlist, sign-off's parasitics, the lane view that sign-off read and the committed constraints, once in the sign-off command's timer and once in the layout tool's. The data arrivals are the same (727.96 and 728.08 ps). The required times are not. The sign-off command's timer takes the reference register's clock arrival late, as on the launch side of an input, and credits no common clock path::

                 31.57    0.75 1217.27 ^ u_nvar_est.product[2][19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -27.00 1190.27   clock uncertainty
                          0.00 1190.27   clock reconvergence pessimism
                       -400.00  790.26   output external delay
                                 62.31   slack (MET)

The layout tool's timer takes the same register's arrival early, as a capture clock, and credits the common path::

                 27.79    0.55 1162.56 ^ u_nvar_est.product[2][19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -27.00 1135.56   clock uncertainty
                         10.00 1145.56   clock reconvergence pessimism
                       -400.00  745.56   output external delay
                                 17.48   slack (MET)

The 44.8 ps between them is the spread between the late and the early arrival at the reference register (417.3 against 362.6 ps after the edge), less the 10.0 ps credit. Flat timing adds the second offset: its mean counts the lanes' registers, so its reference register is a lane register whose clock path the launch shares, and the layout tool credits 52.4 ps of it (+71.1 ps on this port in release 1.2; in release 1.3 the reference register lies elsewhere and flat timing read ``scan_out[9]`` at +37.3 ps against sign-off's +88.9 ps). Under the clock-port constraints, which state the top's own mean as a number, the same port reads +45.9 ps flat, +45.5 ps through the lane view and +41.7 ps on the top's own view. The lane view is right within 0.4 ps on this path, and within 1.6 ps on every lane scan output of every release.

The candidates that lie in the view were ruled out on this path: the lane view's tables are read at the load that the top presents (1.7 fF, the top's first buffer and its wire) and at the clock pin's slew in the top (16.6 ps), and there they agree with flat timing within 0.4 ps; the only register that reaches the port is the chain's last flop, whose arc the view carries; the extraction accounted for 11.3 ps of pessimism before the fix (cause 2). So the gap was not the view. The fix lies in the constraints that the comparison reads: both sides now read one clock-port file. Sign-off's own reading of output budgets cannot be changed here. It is the more optimistic of the two timers on every output budget of every level, by the spread of its reference register's arrival less any credit (44.8 ps on this port at SS), and flat timing, which reads the early arrival, passes at every level. The integration notes give the chip team the clock-port form.

Cause 2: the flow's extraction
------------------------------

The released views come from the flow's extraction, whose capacitance runs about 14% above sign-off's (design review, row 48). Written from sign-off's extraction, the spares lane's late clock-to-output arc to ``scan_out[0]`` at SS falls from 439.66 to 435.06 ps at the smallest load and slew. Through the flow's view the fast lane's path from its clock pin to scan output 0 of ``u_lane2`` read 541.8 ps at SS, 11.3 ps longer than flat timing's 530.5 ps; through the corrected view the port reads 0.4 ps from flat timing. This is the view writer's fix (``flow/views/session.tcl`` reads ``build/signoff/LEVEL/parasitics``).

Before and after
----------------

The released views of the fast grade (``build/fde_lane_fast/views`` and the top's view that release 1.4's hand-off wrote, both from the flow's extraction) and the corrected ones, checked the same way in ``func`` at SS:

=========================================  ======================================  ======================================  ======================================
Figure, fast grade, ``func``, SS           Released views                          Corrected views, run 9                  Effective input capacitance, run 10
=========================================  ======================================  ======================================  ======================================
Lane view in the top, most optimistic      +9.7 ps, ``scan_out[0]`` hold           +0.5 ps, ``err_sq[11]`` hold            +0.5 ps, ``err_sq[11]`` hold
Lane view in the top, most pessimistic     -11.1 ps, ``scan_out[0]`` setup         -1.3 ps, ``err_sq[14]`` setup           -1.3 ps, ``err_sq[14]`` setup
Lane tree bounds, earliest and latest      +15.2 and -13.7 ps                      +0.1 and +0.2 ps                        +0.1 and +0.2 ps
Top's view, most optimistic                +15.8 ps, ``s_axi_araddr[13]`` hold     +5.7 ps, ``s_axi_araddr[7]`` hold       +3.0 ps, ``dec_data[9]`` setup
Top's view, most pessimistic               -17.4 ps, ``scan_out[0]`` setup         -6.5 ps, ``s_axi_araddr[7]`` setup      -6.5 ps, ``s_axi_araddr[7]`` setup
Top's ``clk`` bounds, earliest and latest  +18.1 and -15.0 ps                      +3.0 and +3.7 ps                        +3.0 and +3.7 ps
Top's ``clk`` midpoint                     +1.6 ps                                 +3.4 ps                                 +3.4 ps
=========================================  ======================================  ======================================  ======================================

The released views failed the check at 486 pin edges and bounds of this top alone. Their arcs were slow (setup pessimistic, hold optimistic) by the flow's extraction, and their bounds narrow by the missing derates, which left their midpoints near the mean.

Cause 3: the tree bounds carry no on-chip variation
---------------------------------------------------

The first corrected lane view of release 1.3 read its clock insertion midpoint within 2 ps of the mean, but its bounds 12.9 ps late (earliest) and 14.5 ps early (latest) against flat timing at SS, in every copy. The timing model writes ``min_clock_tree_path`` and ``max_clock_tree_path`` at nominal delay, while every arc and flat timing carry the constraints' 5% derates: 257.3 ps times 0.95 is the flat 244.4 ps, and 290.3 ps times 1.05 is the flat 304.8 ps. The writer now scales each bound by the context's early or late derate, which it reads from the constraints as they are applied (``flow/views/liberty.tcl``), and the lane bounds agree within 0.4 ps at every corner.

The top's own model holds its lanes' trees, so a top written on the scaled lane views derated the lanes' part twice: its earliest bound read 9.6 ps early at SS. The top's model now reads each lane view's unscaled model, kept beside it as ``.nominal``, and is scaled once.

Cause 4: the top's latest sink is an SRAM
-----------------------------------------

With the bounds scaled, ``minke_fde`` still read its latest ``clk`` bound 8.4 ps late at SS against the latest register. The top's model counts every clock sink, and its latest is the clock pin of a reference SRAM behind its gate (389.2 ps, against 383.1 ps for the latest register). The check's bounds now count the SRAM clock pins as sinks, and its mean counts registers alone, as sign-off's does. The tops' bounds then agree within 3.7 ps.

Open: the midpoint of the top's bounds
--------------------------------------

The midpoint of the top's ``clk`` bounds lies after the mean register arrival by more than 5 ps at 16 of the 18 corners of the six tops, and by up to 44.4 ps (``minke_fde_spares`` and ``minke_fde_metal`` at SS: bounds at 347.7 and 506.9 ps against a mean of 382.9 ps), and the ``axi_clk`` midpoint by up to 16.1 ps. The bounds agree with flat timing, but the sinks are not spread evenly about the mean. We listed every clock sink of the spares, gated and fast tops at SS, TT and FF in a flat session loaded as the check's (registers, spare flops, clock gates and SRAM pins, the lanes' included), which gives the check's mean and bounds to 0.1 ps, and traced the clock path of each top sink outside the lanes' band (from the lanes' earliest early to their latest late register arrival). The sinks that set the bounds, at each top's largest midpoint:

====================  ======  ========================================================  ==============  ==============
Top                   Corner  Sink                                                      Early / late    Lanes' band
====================  ======  ========================================================  ==============  ==============
``minke_fde_spares``  SS      ``spare_22_clk_flop_0`` and ``_1``, spare flops (latest)  439.6 / 503.8   345.1 to 420.7
``minke_fde_spares``  SS      ``u_gi_ram.u_macro/clk``, reference SRAM                  397.3 / 451.6   345.1 to 420.7
``minke_fde_spares``  SS      ``u_bin_dist.ref_rd_data[18]``, latest register           380.8 / 435.7   345.1 to 420.7
``minke_fde_spares``  SS      ``spare_17_axi_clk_flop_0`` and ``_1`` on ``axi_clk``     384.4 / 445.0   none
``minke_fde_gated``   SS      ``u_cef_ram.u_macro/clk``, reference SRAM (latest)        383.1 / 436.6   338.5 to 411.8
``minke_fde_gated``   SS      ``u_bin_dist.ref_rd_data[15]``, latest register           374.5 / 428.2   338.5 to 411.8
``minke_fde_fast``    FF      ``u_bin_dist.rx_valid_q`` (latest)                        217.7 / 250.6   193.2 to 239.0
``minke_fde_fast``    FF      ``u_nvar_est.queue_sum[0][25]`` (earliest)                191.9 / 219.6   193.2 to 239.0
====================  ======  ========================================================  ==============  ==============

- ``flow/spares/flops_on_tree.tcl`` joins each spare cluster to its clock after the tree, through a new buffer beside the nearest leaf buffer, so each spare flop is clocked one buffer after that leaf's registers, at the end of a wire as long as the cluster's distance from the leaf. Cluster ``spare_22`` lies 115.8 um from ``clkbuf_leaf_5_clk``, whose output reaches 427.2 ps at SS. Every one of the 72 ``clk`` spare flops of the top lies after the lanes' latest register at SS and TT, and 58 at FF. The 18 ``axi_clk`` spare flops set that clock's latest bound in the same way (``spare_17`` lies 72.3 um from its leaf). The latest spare flops lie 120.9 ps (``clk``) and 66.5 ps (``axi_clk``) after their clock's mean.
- ``flow/minke_fde_gated/clock_repair.tcl`` joins each reference SRAM's gate in the place of the tree buffer above the nearest register's leaf, and drives the macro through a copy of that register's leaf buffer. The copy drives a pin some forty times a flop's, so the macro is clocked 15.6 ps after that register (``u_bin_dist.gap_count[4]``, 421.0 ps) in the gated top at SS.
- The tree builder balances the top's own registers against the lane clock pins and the lane view's insertion within 30 ps of skew, and no later step holds them to the lanes' band. After routing their mean lies 7.9 ps (gated) and 11.6 ps (spares) after the lanes' mean at SS, so the latest reach 15 to 16 ps past the lanes' latest. The two trees also scale differently between corners: the fast top's registers spread over 80.6 ps at SS and 58.7 ps at FF, the lanes' over 79.0 and 45.8 ps, which sets both of that top's bounds at FF.

Without the spare flops and the SRAM pins the spares top's flat midpoint at SS would be +7.9 ps, and its ``axi_clk`` midpoint +0.5 ps. With every top sink inside the lanes' band the flat midpoint is the band's centre less the mean, within 2.6 ps for the gated and fast lanes and up to +4.3 ps (FF) for the spares lane, and the view adds 2 to 3 ps to it. A bound that moved to pass would misstate the latency to the chip's tree builder, so none was narrowed. Three attempts changed the views (sign-off's extraction, the derated bounds, the lanes' unscaled trees in the top's model), and none moves the midpoint. It stands in ``signoff/pending`` as ``views-top-midpoint``.

Cause 5: an input's lumped capacitance
--------------------------------------

With causes 1 to 4 fixed, the fast grade's top view read the hold of ``s_axi_araddr[7]`` 5.7 ps more than flat timing at SS and 5.4 ps at TT, and the other tops' AXI inputs up to +4.9 ps. The port's net runs 12.9 ps of wire to its first buffer. The view presents it as a pin of 13.7 fF, so the hand-off constraints' driving cell (``BUFx4_ASAP7_75t_R``) is timed against a lumped load, while on the routed net the wire's resistance shields part of it. The early fall at SS, flat timing and the view side by side::

                   396.84  396.84 v input external delay
    13.65   54.41   15.91  412.75 v s_axi_araddr[7] (in)
            67.13   12.88  425.63 v load_slew17942/A (BUFx3_ASAP7_75t_R)

                   396.84  396.84 v input external delay
    13.65   46.72   21.72  418.56 v s_axi_araddr[7] (in)
            46.72    0.00  418.56 v u_block/s_axi_araddr[7] (minke_fde)

The first attempt, sign-off's extraction, left the figure as it was, since both sides already read the same wires. The second is the effective capacitance of each input. The writer applies the constraints' driving cells once the model is written and reads the early drive delay of every data input on its routed net, without the derate (``flow/views/liberty.tcl``). ``scripts/view_capacitance.py`` then finds the lumped load at which the driving cell's own tables give that delay and writes it as the lower bound of the pin's rise and fall capacitance ranges, in the view and in its unscaled model. The upper bounds and ``capacitance`` stay the whole net. The timers read the lower bound in early timing and the upper in late timing, so hold sees the routed drive and setup keeps the lumped one. For this port the lower bounds are 9.41 fF (fall) and 10.01 fF (rise). The script's table lookup gives the timer's lumped drive delays to 0.01 ps (21.72 ps at 13.65 fF), and the view now reads the flat drive delay at the pin::

     9.41   36.62   15.91  412.75 v s_axi_araddr[7] (in)

The port's hold now reads 282.3 ps against 284.7 ps flat on the fall and 305.2 against 308.4 ps on the rise (-2.4 and -3.2 ps), because the pin's slew at the lower load is faster than on the routed net (36.6 against 54.4 ps). Every top's view reads its ports within +3.1 and -7.5 ps, and the lane views' ``scan_en`` hold, which read up to +3.6 ps for the same reason, within +1.2 ps in the tops and +0.3 ps at the lane's own boundary. Setup did not move, and nor did any clock figure, since the clock ports keep their whole capacitance: they are judged by their insertion, and their nets end at a buffer beside the pin. ``views-top-slack`` is closed and its row is removed from ``signoff/pending``.

The lower bound is exact for the hand-off constraints' driving cell only. We timed the fast grade's functional view at SS again with every input driven by ``BUFx2_ASAP7_75t_R`` and by ``BUFx12f_ASAP7_75t_R`` in place of ``BUFx4_ASAP7_75t_R``, in the working build with the views of commit 33f5c00, on both sides. The weaker driver read the data ports within +2.7 and -13.3 ps (hold of ``scan_in[16]``, pessimistic, since the weaker driver is shielded less), and the stronger within +3.8 and -5.7 ps. The integration notes give both figures.

The spares top's scan enable paths
----------------------------------

Release 1.3's flow ended global route at -68.7 ps on paths from ``scan_en`` to the clock gates' and flops' scan enables, in the flow's functional constraints that leave the enable free, for a cause not found then. Read again on the final spares top at SS in those constraints (the top's netlist with the lane's view), the worst path ends at the ``axi_clk`` gate ``u_axi_regs.u_gate_w.u_icg``::

                      400.0 1623.6 ^ input external delay
                            1770.4   data arrival time
                      -61.9 1745.9   library setup time
                            -24.5   slack (VIOLATED)

The enable's budget counts from a ``clk`` register (400 ps after about 420 ps of insertion at SS), while the register file's gates and flops capture it on ``axi_clk`` at 1600 ps. The ``axi_clk`` tree of the spares top has four delay buffers ahead of its root, against six in release 1.2's, which reads the same path at +20.0 ps. So the cause is the flow's constraints: they budget the free enable against one clock at the functional period, and the enable reaches both. In the ``scan_en`` context, where it is budgeted against both clocks at 4.0 ns of the 10 ns shift period, flat timing reads these paths at about +4.9 ns, and the views agree within 8.5 ps. The next top that is built should budget its free enable against both clocks, as the ``scan_en`` constraints do.

At the lane's own boundary the ``scan_en`` context shows a hold miss: with the lane budgets' minimum input delay of 0, flat timing reads ``scan_en`` hold at -12.9 ps (fast lane) and -10.9 ps (spares lane) at FF. In the tops the enable reaches the lanes through the top's enable tree and reads at least +151.7 ps of hold at the lane pins in flat timing, so the lane needs at least 13 ps from the top, which every top gives.

A scratch build of the spares top with a smaller pad
-----------------------------------------------------

Release 1.3's flow gives the spares top's lane scan outputs 60 ps more output delay after the tree, sized on the gap between sign-off and flat timing. The flow's own timer reads output budgets as flat timing does, so the only offset between them is the reference difference, 12.1 ps at SS. We built the spares top again in a scratch folder with a pad of 12 ps (``make minke_fde_spares-final MINKE_FDE_SPARES_BUILD=... TOP_SCAN_OUT_MARGIN=12``, eight threads as the release), and timed both tops flat at SS in ``func`` with the committed constraints, each top from its flow's extraction and the spares lane from its sign-off run:

==================================  ===============  ===============
Figure                              Pad 60 ps        Pad 12 ps
==================================  ===============  ===============
Worst lane scan output, setup       +25.8 ps         +18.7 ps
Worst setup of the block            +18.1 ps         +18.7 ps
SLVT cells in the top               2,748            2,655
==================================  ===============  ===============

A pad of the reference difference keeps every scan output positive in flat timing, with 93 fewer SLVT cells. The released top keeps its 60 ps, and the next top that is built should pad its lane-fed outputs by its own reference difference, or count their budgets from every register's mean.

Sign-off figures on the corrected lane views
--------------------------------------------

Every top's sign-off now reads its lane's views from ``build/LANE/signoff_views``. No setup or hold figure of any top moved: each worst path is a top path, and the lane views changed the lanes' pin slacks by a few ps only. The tops' power fell by less than 0.001 mW, since the lane pins now carry sign-off's smaller capacitance (``minke_fde_metal`` 209.41410 to 209.41349 mW); ``runs/signoff.csv`` holds the new figures.

What was not checked
--------------------

- The check compares pins and edges under the budgets' constraints; paths inside a level are not in its view and are not compared.
- A ``views-*`` row of ``signoff/pending`` under which nothing fails is not found by the check, which reads one level at a time.
- The effective capacitance was found for the hand-off constraints' driving cell only. Two other drivers were timed on the fast grade's functional view at SS alone.
- The scratch top with the 12 ps pad was timed flat from its flow's extraction at SS in ``func`` only. It was not signed off, and its hold and other corners were not read.
