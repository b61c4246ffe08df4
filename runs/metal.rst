Metal-only change, release 1.4
==============================

Release 1.4 adds ``STATUS[5]`` (``DEC_PARTIAL``) and ``REVISION`` to the top in V1 to V3 and M2 to M4 of release 1.3's routed top (``build/minke_fde_spares``, commit 58178f6). The stage is ``make minke_fde_metal-final``: the taps (``scripts/metal_taps.py``), the change's synthesis onto spare types, the map onto spares (``scripts/metal_map.py``), the reconnection (``flow/minke_fde_metal/eco.tcl``), the route of the changed nets in a scratch session with every other net held (``route_changed.tcl``), the splice (``scripts/splice_routes.py``) and release 1.3's final stages. Figures are sign-off's, func mode, setup at SS and hold at FF, unless marked. Five runs decided something.

The change
----------

The patched RTL, synthesized as release 1.3's top, differs from release 1.3's synthesis in two registers, ``u_bin_dist.status_flags[5]`` and ``u_axi_regs.status_clear[5]``, and in the next states of ``s_axi_rdata[2]``, ``[5]``, ``[8]``, ``s_axi_rresp[1]`` and ``s_axi_bresp[1]``. We state that difference between nets of the routed top in ``flow/minke_fde_metal/delta.v``, and the taps script finds the nets: the registers by name, the decodes and the block count by function. Synthesis onto the spare types gave this logic before any spare was chosen. Beside it stands the pool of the 13 clusters that the map then drew on, in the register file's fence, the west strip from its top down to 111 um, the passage and the estimator:

=========  ===========  =====================================================
Function   Gates        Pool near the sites (own type, and substitutes)
=========  ===========  =====================================================
NOR2       17           13 NOR2, 13 AOI21 with an input tied high
NAND2      11           13 NAND2, 13 OAI21 with an input tied low
INV        13           26 INV, 13 XOR2 and 13 XNOR2 with an input tied
AOI21      4            13
OAI21      1            13
XNOR2      1            13
BUF        3, set term  26 BUF (plus 5 for hold, below)
flop       2            clusters 7 (``clk``) and 9 (``axi_clk``)
=========  ===========  =====================================================

The map used 57 spares in 13 clusters (10 AOI21, 11 NOR2, 7 NAND2, 5 OAI21, 9 INV, 8 BUF, 3 XNOR2, 2 XOR2, 2 flops), every one listed with its nets by the spare check (``make spares-check-metal``). The flag is ``spare_07_clk_flop_1`` in the west strip, 10.4 um from bits [4:0], and its clear bit ``spare_09_axi_clk_flop_1`` in the register file's fence, 12.3 um from their clear bits. The set term leaves the estimator at ``spare_31_clk_aoi21_0`` and reaches the flag through ``spare_23_clk_buf_1``, ``spare_19_axi_clk_buf_1`` and ``spare_11_axi_clk_buf_0``, 183 um of wire.

Run 1: taps on wired nets
-------------------------

The first map read the register outputs and the STATUS neighbour's output as synthesis left them. The reconnection stopped before any route::

   Error: eco.tcl, 118 metal change: _00114_ has wiring on M5

That net, ``status_flags[4]``'s output, runs to the register file on M5, and six taps did the same (three ``ar_addr`` outputs, the read address decode, the write address decode, the core reset leaf). A net that the change joins is routed again on M2 to M4, so its wiring above M4 would be lost. The taps script now takes, for every register output, a copy driven through buffers or inverters whose wiring stays below M5, with its polarity, and tests the address for zero with the nets that cover most of its bits. The new registers follow the nearest flop of their clock whose output has no wiring above M4 (``ref_wr_error`` and ``ctrl_step[1]``).

Run 2: the edit at the data gates
---------------------------------

The next map ORed the new read data into the data input of each read data register's AND-OR gate, and ANDed the error term of the read response at its gate. The route was clean, but equivalence failed::

   fail registers: 4 of 1571 registers' next states differ from the synthesised netlist: u_axi_regs.s_axi_rdata[2],
        u_axi_regs.s_axi_rdata[5], u_axi_regs.s_axi_rdata[8], u_axi_regs.s_axi_rresp[1]

The same gate input carries the reference memory's read data, and the sign-off compares next states register by register over every state, so a state that the design never reaches (the reference channel busy with the register address 0x0024 held) differed. The change now acts on those registers' D pins, with a term that holds only in a register read of the new address: idle read state, address held, both AXI resets released. The write response and the two new registers passed from the start.

Run 3: spread over far clusters
-------------------------------

The route was clean and equivalence passed, but the frozen check and timing failed::

   fail layer/M1: 120 changes: _00038_ (VIA12 new at 30.915 171.837) ...
   fail slew/func/SS: 4 pins over; worst spare_19_axi_clk_nor2_0/B 0.3608 ns (at most 0.32)
   fail setup/func/SS: -0.11127 ns (at least 0), u_nvar_est.err_sum[2]$_DFFE_PP_/QN to u_axi_regs.s_axi_rdata[2]$_DFFE_PP_/D
   fail hold/func/SS: -0.008314 ns (at least 0), u_axi_regs.axi_phase$_DFF_P_/QN to spare_07_clk_flop_1/D
   fail hold/func/FF: -0.004638 ns (at least 0), u_axi_regs.ctrl_step[1]$_DFF_P_/QN to spare_09_axi_clk_flop_1/SI

The map had placed every gate at the mean of all its nets at once and taken spares by scarcity, so the gate in ``s_axi_rdata[2]``'s D path landed 62 um east in cluster 19 and its inverter 30 um north in cluster 8, about 200 um of wire between two pins 5 um apart, and x1 gates drove 60 um wires. The map now places gates from the edit points backwards, fixed ends weighing three times, so the gates at the D pins take the spares nearest them. The hold misses are on the new registers, whose clocks come from their clusters' buffers beside a leaf, later than the registers around them. A spare buffer now delays the flag's data and each new scan input.

The M1 failure stays. The sign-off's layer comparison records a via on every layer that it joins, so each V1 via that the route puts on an M1 pin reads as new M1, although the router keeps it inside the pin (``-via_in_pin_bottom_layer M1``). The project's mask comparison (``make metal-masks``) finds the merged M1 of both releases equal, and the item stands open with that reason in ``signoff/pending``.

Run 4: the set term delayed
---------------------------

Every check passed but the record's, which had no row yet, with the M1 item open. Setup at SS fell to +2.9 ps, on the set term, which now passed the flag's hold buffer after 183 um of wire and three repeaters, and hold at FF was +7.6 ps, on ``ctrl_step[1]`` into the clear bit's scan input. Only the phase of ``axi_clk`` needs the delay on the flag's data, so the buffer moved to the output of the gate that reads it, and each new scan input now passes two spare buffers.

Run 5: the release
------------------

The clean ``make signoff`` at commit 6c720a5 (``runs/signoff_clean.rst``, run 7) built this top again from release 1.3's and gave the same DEF and netlist, byte for byte, and the same figures.

::

   metal change: 57 spare cells used
   metal change: 120 nets to route
   Held nets: 14286 with 266095 shapes
   Router DRC count: 0
   Wiring faults: 0
   OPEN  frozen       15 of 16 items passed
   PASS  slack        36 of 36 items passed
   HELD PASS: every net that the change does not list is as in the base, clock nets included
   MASKS PASS: every layer but M2, V1, V2, M3, V3, M4 is unchanged

=========================================  ======================  ==========================
Figure                                     1.3 (``_spares``)       1.4 (``_metal``)
=========================================  ======================  ==========================
Cells added, removed, resized, moved       (built from synthesis)  0, 0, 0, 0 (frozen check)
Nets rerouted                              ..                      120 (frozen check), 57 new
V1 vias new, gone                          ..                      280, 231
Masks changed                              ..                      V1, M2, V2, M3, V3, M4
Clock nets unchanged                       ..                      246 of 246
Setup, func, SS (ps)                       +7.3                    +7.3
Hold, func, FF (ps)                        +9.4                    +9.4
Setup, shift, SS (ns)                      +5.32                   +5.23
Flat timing, func: setup SS, hold FF (ps)  +17.9, +9.3             +17.8, +9.1
Power over the frame (mW)                  209.41                  209.41
Drop VDD, VSS (top)                        0.841%, 1.413%          0.841%, 1.414%
Cell area (um^2)                           1,815.0                 1,815.0
=========================================  ======================  ==========================

The level's worst setup, +7.316 ps at SS, is release 1.3's to the femtosecond, on ``dec_valid`` into the decision registers' gate, and its worst hold at FF moved by 3 fs, so neither lies on the change. The change's own paths, flat across the metal top and its lanes (``make metal-paths``), are:

=====================================================================  =============  ===========
Path (worst of its kind)                                               Setup, SS      Hold, FF
=====================================================================  =============  ===========
set term, ``end_pipe[8]`` to the flag's D, 183 um                      +41.0          n/a
clear bit to the flag's D (``axi_clk`` to ``clk``)                     n/a            +33.2
``w_data[5]`` to the clear bit's D                                     +911.9         +44.6
flag to ``s_axi_rdata[5]`` (``clk`` to ``axi_clk``)                    +267.2         n/a
``err_sum[2]`` to ``s_axi_rdata[2]``, through the change at its D      +18.0          +96.7
``s_axi_rready`` to ``s_axi_rdata[8]``, through the change at its D    +34.5          +104.1
read response's error bit                                              +101.5         +89.5
write response's OKAY term                                             +274.4         +100.3
``ctrl_step[1]`` to the clear bit's scan input (two hold buffers)      n/a            +19.2
``ref_wr_error`` to the flag's scan input (two hold buffers)           n/a            +47.7
clear bit to ``ctrl_eq_en``'s scan input                               n/a            +42.2
=====================================================================  =============  ===========

Setup in ``shift`` has at least 5.23 ns on these paths, and hold at SS at least 50.2 ps. Flat timing of the whole metal top reads +17.8 ps of setup at SS and +9.1 ps of hold at FF, against +17.9 ps and +9.3 ps for release 1.3, and the skew at the lanes' boundaries is release 1.3's (SS -1.8 to +23.2 ps, FF -17.5 to +6.9 ps).

The setup of shift mode fell by 90 ps, on ``s_axi_rready`` into ``s_axi_rdata[8]``, which now passes the change's two gates at the register's D pin. What was not checked: the new scan links are timed by sign-off and shifted by the scan bench, but no test pattern was written for the longer chains, and the reach of the clusters left complete, 86.6 um, is reported and not bound, because the change took every gate type of the register file's nearest clusters.
