Power by release
================

Release 1.1 clocks every SRAM through its own gate, enabled by the memory's chip enable. We compare it with release 1.0's ECO'd design over two spans of the workload run (``+test=workload``): the whole run of 25,582 ns, which is mostly resets, register set-up and reference loading over AXI, and the frame from 22,828 to 25,401 ns (a CEF block and eight data blocks), which the gated levels' limits name as the power window. Every figure is sign-off's power check at TT on the typical-only SRAM views, so all of them are estimates.

The whole run of release 1.0 and the frame of release 1.1 are the levels' own sign-off runs. The other two columns come from ``make power-compare``, which runs sign-off's power check alone on copies of the same configurations with only the window changed. Each SRAM carries the fixed analysis figure of the requirements (4 mW for a 256x32, 9 mW for a 256x128) on top of what its view charges. ``scripts/power_table.py`` writes the tables below from the four runs' reports, instance tables and activity. Release 1.1's own sign-off runs are those of the gated lane's run 5 and of the top built on it (``runs/fde_lane_gated.rst``), whose figures the clean ``make signoff`` at commit eeb5b4a repeated exactly (``runs/signoff_clean.rst``, run 4).

Lane
----

=================  ==========  ==========  ==========  ==========
Group (mW)         1.0 whole   1.0 frame   1.1 whole   1.1 frame
=================  ==========  ==========  ==========  ==========
clock tree         0.52        1.58        0.47        1.59
registers          0.57        4.11        0.58        4.12
logic              0.66        6.33        0.66        6.38
macros             35.78       35.82       21.62       30.32
total              37.53       47.85       23.33       42.42
=================  ==========  ==========  ==========  ==========

Each SRAM's share of cycles with ``ce_in`` high, the share of clock cycles in which its clock pin has an edge, and its power with the fixed 4 mW:

=========================  ====================  ====================  ====================  ====================
SRAM                       1.0 whole             1.0 frame             1.1 whole             1.1 frame
=========================  ====================  ====================  ====================  ====================
``g_estimate[0]``          0.080, 1.000, 7.16    0.796, 1.000, 7.16    0.080, 0.080, 4.37    0.796, 0.796, 6.54
``g_estimate[1]``          0.080, 1.000, 7.16    0.796, 1.000, 7.17    0.080, 0.080, 4.37    0.796, 0.796, 6.55
``g_received[0]``          0.053, 1.000, 7.16    0.531, 1.000, 7.16    0.053, 0.053, 4.29    0.531, 0.531, 5.74
``g_received[1]``          0.053, 1.000, 7.16    0.531, 1.000, 7.16    0.053, 0.053, 4.29    0.531, 0.531, 5.74
``g_received[2]``          0.053, 1.000, 7.16    0.531, 1.000, 7.18    0.053, 0.053, 4.29    0.531, 0.531, 5.76
=========================  ====================  ====================  ====================  ====================

In release 1.1 every SRAM's clock pin has an edge in exactly the cycles in which it is enabled, and its clock-pin energy falls in the same ratio: over the frame an estimate bank saves 0.62 mW and a received bank 1.42 mW, which are the plan's figures. The frame's 42.42 mW meets the goal of 43.5 mW. The clock tree, with the five gates and their leaf buffers, is within 0.05 mW of release 1.0's, and the registers and logic moved by less than 0.1 mW, since the lane was synthesized, placed and repaired again.

Top
---

Each lane copy counts at the top with its own level's run, which is the whole run for release 1.0 and the frame for release 1.1 in both columns of each release. The top's own part is the total less four lanes (37.53 mW each at release 1.0, 42.42 mW at release 1.1).

=================  ==========  ==========  ==========  ==========
Group (mW)         1.0 whole   1.0 frame   1.1 whole   1.1 frame
=================  ==========  ==========  ==========  ==========
clock tree         1.04        1.16        1.07        1.21
registers          1.61        2.04        1.57        2.01
logic              1.14        2.38        1.11        2.57
macros             174.50      174.63      188.61      190.23
total              178.30      180.20      192.36      196.03
top's own part     28.18       30.08       22.68       26.35
=================  ==========  ==========  ==========  ==========

=========================  ====================  ====================  ====================  ====================
SRAM                       1.0 whole             1.0 frame             1.1 whole             1.1 frame
=========================  ====================  ====================  ====================  ====================
``u_cef_ram``              0.080, 1.000, 12.17   0.088, 1.000, 12.17   0.080, 0.080, 9.38    0.088, 0.088, 9.41
``u_gi_ram``               0.133, 1.000, 12.19   0.619, 1.000, 12.32   0.133, 0.133, 9.55    0.619, 0.619, 11.14
=========================  ====================  ====================  ====================  ====================

Over the frame the CEF memory saves 2.76 mW and the guard-interval memory 1.18 mW. The plan expected about 0.7 for the guard-interval memory's share, and the run reads 0.619. The block over the frame is the top's own part and four lanes at their frame figure: 30.08 + 4 x 47.85 = 221.5 mW at release 1.0 and 196.03 mW at release 1.1, which meets the goal of 200.0 mW. The fixed analysis figures of the 22 SRAMs (98 mW of the block) cannot be recovered by gating.

As the plan notes, the top's figure alone cannot show its own gates: with both reference gates bypassed the top would read about 4 mW more, still under the goal. ``make sram-clocks-gated`` shows that every SRAM clock pin at both levels is driven through a gate of its own, and the table above shows each reference SRAM's clock edges equal to its enabled share.

Drop at frame power
-------------------

The gated levels' static drop, from their sign-off runs at the frame's power, against release 1.0's at the whole run's power:

=============  =================  =================
Level          1.0 VDD / VSS      1.1 VDD / VSS
=============  =================  =================
lane           0.201 / 0.148%     0.230 / 0.158%
top            0.695 / 1.174%     0.786 / 1.323%
both levels    0.896 / 1.322%     1.016 / 1.481%
=============  =================  =================

Both levels added stay within 3% on each rail (``make targets-gated``), the lane within its 0.5% and the top within its 2.5%. The plan estimated 1.52% on VSS for the two levels at window power.

Release 1.2 at 800 ps
---------------------

The fast levels' own sign-off runs give their power over the frame at 800 ps, from 20,545 to 22,861 ns, the same 2,893 cycles as release 1.1's frame. Every figure is sign-off's power check at TT on the typical-only SRAM views, so all of them are estimates. The testbench keeps its block period of 327 cycles, which at 800 ps comes 11% more often than the modem's blocks, so these figures are an upper bound on the block's power in traffic at 1.25 GHz. ``scripts/power_table.py`` writes the tables from the runs' reports, instance tables and activity. Leakage is part of each group above it, and its SLVT part is the leakage of the cells whose names end in ``_SL``.

=============================  ==========  ==========
Lane (mW)                      1.1 frame   1.2 frame
=============================  ==========  ==========
clock tree                     1.59        2.07
registers                      4.12        4.60
logic                          6.38        7.27
macros                         30.32       31.40
total                          42.42       45.34
leakage, in the groups above   0.656       0.672
of it, SLVT cells              0.000       0.018
=============================  ==========  ==========

=============================  ==========  ==========
Top (mW)                       1.1 frame   1.2 frame
=============================  ==========  ==========
clock tree                     1.21        1.33
registers                      2.01        2.41
logic                          2.57        2.76
macros                         190.23      202.21
total                          196.03      208.72
top's own part                 26.35       27.36
leakage, in the groups above   0.264       0.293
of it, SLVT cells              0.000       0.032
=============================  ==========  ==========

=========================  ====================  ====================
SRAM                       1.1 frame             1.2 frame
=========================  ====================  ====================
``g_estimate[0]``          0.796, 0.796, 6.54    0.796, 0.796, 6.81
``g_estimate[1]``          0.796, 0.796, 6.55    0.796, 0.796, 6.82
``g_received[0]``          0.531, 0.531, 5.74    0.531, 0.531, 5.92
``g_received[1]``          0.531, 0.531, 5.74    0.531, 0.531, 5.92
``g_received[2]``          0.531, 0.531, 5.76    0.531, 0.531, 5.93
``u_cef_ram``              0.088, 0.088, 9.41    0.088, 0.088, 9.45
``u_gi_ram``               0.619, 0.619, 11.14   0.619, 0.619, 11.39
=========================  ====================  ====================

The lane's power above the fixed 20 mW of its SRAMs rises from 22.42 to 25.34 mW, 13% against the 11% of the clock alone. The registers rise with the clock, while the clock tree takes 0.30 mW and the logic 0.18 mW more than the clock alone would give. The SLVT cells, 7.9% of the lane's cells, leak 0.018 mW. The block reads 208.72 mW, against the plan's estimate of about 207 mW, and the top's own part 27.36 mW. The SRAMs keep their enabled shares, so the gating of release 1.1 carries over unchanged.

=============  =================  =================
Level          1.1 VDD / VSS      1.2 VDD / VSS
=============  =================  =================
lane           0.230 / 0.158%     0.188 / 0.170%
top            0.786 / 1.323%     0.841 / 1.413%
both levels    1.016 / 1.481%     1.028 / 1.583%
=============  =================  =================

Both levels added stay within 3% on each rail (``make targets-fast``), the lane within its 0.5% and the top within its 2.5%. The plan estimated about 1.65% on VSS for the two levels.

Release 1.3 with spare cells
----------------------------

The spares levels' own sign-off runs give their power over the same frame as release 1.2's, with the same activity window and estimates. The spare flops' row is their whole power, almost all of it their clock pins' internal power, since their data is tied and ``QN`` changes only at the first edge. It and the spares' leakage are parts of the groups above them, the flops in the registers and the gates and ties in the logic.

==================================  ==========  ==========
Lane (mW)                           1.2 frame   1.3 frame
==================================  ==========  ==========
clock tree                          2.07        1.98
registers                           4.60        4.68
logic                               7.27        7.29
macros                              31.40       31.40
total                               45.34       45.35
leakage, in the groups above        0.672       0.677
of it, SLVT cells                   0.018       0.023
spare flops, in the groups above    0.000       0.079
leakage of every spare cell (uW)    0.0000      0.0351
==================================  ==========  ==========

==================================  ==========  ==========
Top (mW)                            1.2 frame   1.3 frame
==================================  ==========  ==========
clock tree                          1.33        1.77
registers                           2.41        2.64
logic                               2.76        2.75
macros                              202.21      202.25
total                               208.72      209.41
top's own part                      27.36       28.01
leakage, in the groups above        0.293       0.316
of it, SLVT cells                   0.032       0.054
spare flops, in the groups above    0.000       0.123
leakage of every spare cell (uW)    0.0000      0.0787
==================================  ==========  ==========

The lane's 52 spare flops take 0.08 mW on a tree whose own power fell by 0.09 mW in this build, so the lane's total moves by 0.01 mW. The top's 90 spare flops take 0.12 mW, and its clock tree 0.44 mW more, for their 45 cluster buffers and a tree built again. The 903 spare cells of both levels leak 0.11 uW at TT. Leakage at SS is about seven times that at TT, and was not measured. The SRAMs' enabled shares and power equal release 1.2's.

=============  =================  =================
Level          1.2 VDD / VSS      1.3 VDD / VSS
=============  =================  =================
lane           0.188 / 0.170%     0.191 / 0.212%
top            0.841 / 1.413%     0.841 / 1.413%
both levels    1.028 / 1.583%     1.031 / 1.625%
=============  =================  =================

Release 1.4, the metal change
-----------------------------

The metal top's own sign-off run gives its power over the same frame, with the same window, activity and estimates as release 1.3's (``make power-metal``). The lane is release 1.3's run. The row of spares in use is the power of the 57 spare cells that the change connected, and the rows above it count the spare flops and leakage of the unused ones alone.

==================================  ==========  ==========
Top (mW)                            1.3 frame   1.4 frame
==================================  ==========  ==========
clock tree                          1.77        1.77
registers                           2.64        2.64
logic                               2.75        2.75
macros                              202.25      202.25
total                               209.41      209.41
leakage, in the groups above        0.316       0.316
of it, SLVT cells                   0.054       0.054
unused spare flops                  0.123       0.121
leakage of unused spares (uW)       0.0787      0.0724
spares in use                       0.000       0.007
==================================  ==========  ==========

The change adds 7 uW over the frame: its gates switch only at register reads, writes and block ends, and its two flops are clocked as the spares were. The drop is release 1.3's within 0.001 point (top 0.841% on VDD and 1.414% on VSS, both levels added 1.031% and 1.625%).

Release 1.6, the compact derivative
-----------------------------------

The compact levels run at 888.9 ps with release 1.1's frame and goals, so their own sign-off runs stand beside release 1.1's (``make power-compact``). The lane is the fast RTL with its spares, in the smaller outline, and its macros carry the same SRAM figures.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.1 lane
     - 1.6 lane
   * - clock tree
     - 1.59
     - 1.81
   * - registers
     - 4.12
     - 4.21
   * - logic
     - 6.38
     - 6.51
   * - macros
     - 30.32
     - 30.33
   * - total
     - 42.42
     - 42.85
   * - leakage, in the groups above
     - 0.656
     - 0.655
   * - of it, SLVT cells
     - 0.000
     - 0.000
   * - spare flops, in the groups above
     - 0.000
     - 0.060
   * - leakage of every spare cell, in uW
     - 0.0000
     - 0.0297

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.1 lane: enabled, clock edges, mW
     - 1.6 lane: enabled, clock edges, mW
   * - ``g_estimate[0].u_sram.u_macro``
     - 0.796, 0.796, 6.54
     - 0.796, 0.796, 6.54
   * - ``g_estimate[1].u_sram.u_macro``
     - 0.796, 0.796, 6.55
     - 0.796, 0.796, 6.55
   * - ``g_received[0].u_sram.u_macro``
     - 0.531, 0.531, 5.74
     - 0.531, 0.531, 5.74
   * - ``g_received[1].u_sram.u_macro``
     - 0.531, 0.531, 5.74
     - 0.531, 0.531, 5.74
   * - ``g_received[2].u_sram.u_macro``
     - 0.531, 0.531, 5.76
     - 0.531, 0.531, 5.75

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.1 top
     - 1.6 top
   * - clock tree
     - 1.21
     - 1.60
   * - registers
     - 2.01
     - 2.28
   * - logic
     - 2.57
     - 2.28
   * - macros
     - 190.23
     - 191.99
   * - total
     - 196.03
     - 198.15
   * - leakage, in the groups above
     - 0.264
     - 0.263
   * - of it, SLVT cells
     - 0.000
     - 0.000
   * - spare flops, in the groups above
     - 0.000
     - 0.112
   * - leakage of every spare cell, in uW
     - 0.0000
     - 0.0769

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.1 top: enabled, clock edges, mW
     - 1.6 top: enabled, clock edges, mW
   * - ``u_cef_ram.u_macro``
     - 0.088, 0.088, 9.41
     - 0.088, 0.088, 9.41
   * - ``u_gi_ram.u_macro``
     - 0.619, 0.619, 11.14
     - 0.619, 0.619, 11.16

The compact lane draws 0.43 mW more than release 1.1's, 0.22 mW of it in the clock tree, which clocks the fast RTL's extra registers and the 44 spare flops, and the rest in its registers and logic. The top draws 2.12 mW more: 1.76 mW in its macros, which carry the four lanes' runs, 0.39 mW in its clock tree, which now clocks the spare flops and the branches that the tree's hooks balanced, and 0.27 mW in its registers, while its logic draws 0.29 mW less on the shorter wires. Both stay under the goals, the lane by 0.65 mW and the block by 1.85 mW. The drop is the top's 1.331% on VDD and 1.317% on VSS, and with the lane's 1.450% and 1.518%.

Not measured
------------

Power and drop at SS or FF were not run. Sign-off's power corner is TT. The activity comes from a run without cell delays, so glitch power is left out.
