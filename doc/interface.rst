Minke-FDE interface specification
=================================

Minke-FDE equalizes one spatial stream. A 1024-bin received spectrum arrives as 256 beats of four bins. For every bin the block takes one LMS step on its channel estimate, using the received bin and the decision of the block two earlier, and then equalizes the bin of the current block with the MMSE coefficient of the new estimate. Everything seen at the ports and registers is given here, bit for bit and edge for edge. The reference model (``model/fde_model.py``) computes the same results and is the tie-breaker where this text is unclear.

Clocks and edges
----------------

``clk`` runs at 1.125 GHz and ``axi_clk`` at half that rate. The 1.25 GHz grade of release 1.2 runs ``clk`` at 800 ps and ``axi_clk`` at 1600 ps, and everything below holds for it unchanged, since it is counted in edges. Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. Edges below are rising ``clk`` edges, counted as integers, and "sampled at edge t" means the value that a register clocked at t captures. Both resets are synchronous and active low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888.889 ps (800 ps in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 1777.778 ps, phase-aligned to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - register reset, active low
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - a received beat is present
   * - ``rx_first``
     - in
     - 1
     - ``clk``
     - the beat is beat 0 of a block
   * - ``rx_cef``
     - in
     - 1
     - ``clk``
     - the block carries the channel-estimation field (read with ``rx_first``)
   * - ``rx_data``
     - in
     - 96
     - ``clk``
     - four received bins, 12-bit I and Q
   * - ``dec_valid``
     - in
     - 1
     - ``clk``
     - a decision beat is present
   * - ``dec_first``
     - in
     - 1
     - ``clk``
     - the decision beat is beat 0 of a decision block
   * - ``dec_data``
     - in
     - 80
     - ``clk``
     - four decision bins, 10-bit I and Q
   * - ``eq_valid``
     - out
     - 1
     - ``clk``
     - an equalized beat is present
   * - ``eq_first``
     - out
     - 1
     - ``clk``
     - the beat is beat 0 of a block
   * - ``eq_data``
     - out
     - 112
     - ``clk``
     - four equalized bins, 14-bit I and Q
   * - ``eq_nvar``
     - out
     - 16
     - ``clk``
     - noise variance used for the block, valid with ``eq_first``
   * - ``s_axi_*``
     - in/out
     -
     - ``axi_clk``
     - AXI4-Lite slave, 14-bit address, 32-bit data (no ``prot`` signals)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 19
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 19
     -
     - scan chain outputs, driven low in the RTL

The AXI4-Lite signals are ``s_axi_awaddr[13:0]``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[13:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and ``s_axi_rready``.

Bin k of a beat (k = 0 to 3) uses these bits, with Q above I and both in two's complement:

.. list-table::
   :header-rows: 1

   * - Bus
     - Bin k
     - I
     - Q
   * - ``rx_data``
     - ``[24k+23:24k]``
     - ``[24k+11:24k]``
     - ``[24k+23:24k+12]``
   * - ``dec_data``
     - ``[20k+19:20k]``
     - ``[20k+9:20k]``
     - ``[20k+19:20k+10]``
   * - ``eq_data``
     - ``[28k+27:28k]``
     - ``[28k+13:28k]``
     - ``[28k+27:28k+14]``
   * - reference word
     - ``[32k+31:32k]``
     - ``[32k+15:32k]``
     - ``[32k+31:32k+16]``

Beat j of a block (j = 0 to 255) carries bins 4j to 4j+3, and bin 4j+k is processed by lane k at address j.

Blocks and beats
----------------

A beat is a cycle in which ``rx_valid`` is sampled high. ``rx_first`` and ``rx_cef`` are read only with ``rx_valid``. A beat with ``rx_first`` opens a block, as beat 0, whatever came before. Each later beat without ``rx_first`` is the next beat of the open block until it has 256 beats, at which point the block is complete and closed. A beat that arrives while no block is open (after reset before any ``rx_first``, or after a complete block) is ignored and sets ``STATUS.RX_STRAY``. Gaps inside a block (cycles without ``rx_valid``) are allowed anywhere and change nothing but timing.

A block opened with ``rx_cef`` is a CEF block, and every other block is a data block.

Decision beats
--------------

The decision loop returns the decisions of block n beat-aligned with block n+2. ``dec_first`` is read only with ``dec_valid``. A decision beat sampled at edge t belongs to the received beat sampled at the same edge. It is used only if that received beat is accepted into a block and ``dec_first`` equals ``rx_first``. Otherwise it is dropped and sets ``STATUS.DEC_STRAY``. Decision beats that belong to a beat of a CEF block are dropped without a flag.

Per-block settings
------------------

Each block takes its settings when its ``rx_first`` is sampled, at edge t. It uses the register values that hold after edge t, so a write whose ``s_axi_bvalid`` rises at or before edge t applies to this block and a later write to the next one. The settings are ``CTRL.UPDATE_EN``, ``CTRL.EQ_EN``, ``CTRL.NV_TRACK``, ``CTRL.STEP``, ``CTRL.SMOOTH``, ``NVAR_INIT`` and ``INV_POW``, and the noise variance ``nvar`` that the block uses:

- ``nvar = NVAR_INIT`` when ``NV_TRACK`` is 0;
- ``nvar = state`` when ``NV_TRACK`` is 1, where ``state`` is the estimator state described below.

A block keeps its settings for all its beats and for the estimator update it causes, whatever is written meanwhile.

Lane state
----------

Each lane holds, for its bins, two estimate banks and three received banks. After each block opens, the bank pointers move on:

- block number b (counted from 0 after a core reset, CEF blocks included) reads estimates from bank ``b mod 2`` and writes them to bank ``(b+1) mod 2``;
- it writes its received bins to received bank ``(b+2) mod 3`` and reads the received bins of block b-2 from bank ``b mod 3``.

The block is ``seeded`` once a CEF block has opened since the last core reset. Each block also leaves a history bit, which is 1 for a data block that was seeded when it opened, had ``EQ_EN`` set and completed with 256 beats, and 0 otherwise. Opening a CEF block clears the history bits of the two blocks before it. A core reset clears the history and ``seeded``. A data block b uses decisions only if the history bit of block b-2 is 1.

Memory contents are not changed by any reset. Estimates of bins that a block did not reach (a short block) are whatever that bank last held, which after power-up is undefined.

Arithmetic
----------

``W`` is the parameter ``EST_WIDTH`` of the lane (12 to 16; the design sets it once, see the plan) and ``F = W - 4`` is the number of fraction bits of an estimate. These operators are used:

- ``sat(x, n)`` clamps x to the range from ``-2^(n-1)`` to ``2^(n-1) - 1``;
- ``usat(x, n)`` clamps x to the range from 0 to ``2^n - 1``;
- ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for s of 1 or more;
- ``wrap(x, n)`` keeps the n low bits of x as a two's complement value.

Complex products are formed exactly, with no intermediate rounding.

For one bin, Y is the received bin of the current block (12-bit I and Q), ``Yp`` the stored received bin of block b-2, H the estimate read from the read bank, and k the setting ``STEP``.

**Decision and reference.** In a data block the top adds the guard-interval reference G of the bin (reference memory GI) to the decision D, each component separately: ``X = sat(D + G, 16)``. In a CEF block the top reads the bin's word R from reference memory CEF.

**Update.** In a data block the decision is eligible (``E = 1``) if the decision beat is used and the history bit of block b-2 is 1. Then

- ``P = H * X``, so ``Pr = Hr*Xr - Hi*Xi`` and ``Pi = Hr*Xi + Hi*Xr``;
- ``e = sat(Yp - rnd(P, F), 16)`` for each component;
- ``err = usat(er^2 + ei^2, 16)``, which goes to the noise estimator;
- ``Q = e * conj(X)``, so ``Qr = er*Xr + ei*Xi`` and ``Qi = ei*Xr - er*Xi``;
- ``H' = sat(H + rnd(Q, 18 - F + k), W)`` for each component when ``UPDATE_EN`` is 1, and ``H' = H`` when it is 0.

Without an eligible decision ``H' = H`` and no error is counted. H' is written to the write bank at the bin's address in every beat of every block.

**Seed.** In a CEF block ``H'r = sat(rnd(Yr*Rr - Yi*Ri, 22 - F), W)`` and ``H'i = sat(rnd(Yr*Ri + Yi*Rr, 22 - F), W)``. Software stores R as ``2^22 * conj(C) / |C|^2``, rounded and saturated to 16 bits, for a CEF spectrum C in the scale of X. A CEF block gives no output and no errors.

**Equalization.** A data block gives output when it is seeded and ``EQ_EN`` is 1. For each bin:

- ``M = conj(H') * Y``, so ``Mr = H'r*Yr + H'i*Yi`` and ``Mi = H'r*Yi - H'i*Yr``;
- ``den = H'r^2 + H'i^2 + nvar * 2^(2F - 12)``, and ``den = 1`` where that sum is 0;
- p is the position of the leading one of den (``2^p <= den < 2^(p+1)``);
- ``m = floor(den * 2^(15 - p))``, a 16-bit mantissa from ``2^15`` to ``2^16 - 1``;
- ``i = floor(m / 256) - 128``, the seed table index (0 to 127);
- ``r0 = floor(2^31 / (2^15 + 256*i + 128))``;
- ``r1 = floor(r0 * (2^32 - m*r0) / 2^31)``, one Newton step (r1 is below ``2^16``);
- ``Z = wrap(rnd(M * r1, p + 17 - W), 14)`` for each component.

``nvar`` counts the noise variance in units of ``2^-12`` of ``|H|^2 = 1``, and Z is the equalized symbol with three fraction bits in the scale of X.

Output stream and latency
-------------------------

The bins of a beat sampled at edge t leave on ``eq_data`` after edge t+21, so the receiver samples them at edge t+22: the latency is 22 cycles for every bin. ``eq_valid`` is high for exactly the beats of blocks that give output, with the same gaps as the input, and ``eq_first`` is high with beat 0 of such a block and low whenever ``eq_valid`` is low. ``eq_nvar`` carries the block's ``nvar`` from its first beat on. ``eq_data`` and ``eq_nvar`` hold their last values while ``eq_valid`` is low. Throughput is one beat of four bins in every cycle.

Noise variance estimator
------------------------

For each block the estimator counts the errors of all four lanes (``count``, 0 to 1024) and adds them up (``sum``, below ``2^26``). Let t_L be the edge that sampled the last beat of a complete block. At edge t_L + 24, if ``count`` is 1024, it computes

- ``mean = floor(sum / 1024)``;
- ``inst = usat(floor(mean * INV_POW / 2^16), 16)``;
- ``state = state + floor((inst - state) / 2^SMOOTH)``, with SMOOTH and INV_POW from the block's settings.

Otherwise ``state`` is held, so blocks without decisions never pull it toward zero. A block whose ``rx_first`` is sampled at edge t_L + 24 or later sees the new ``state``; an earlier one sees the old. At every edge at which the core is in reset, ``state`` takes the value of ``NVAR_INIT``, so the value at edge t1 + 3 remains, taken from ``NVAR_INIT`` as it holds after that edge (a write whose ``s_axi_bvalid`` rises at or before t1 + 3 counts). ``INV_POW`` is ``2^28`` divided by the constellation power in the scale of X.

At the same edge t_L + 24 (or 24 edges after the ``rx_first`` that ended a short block) ``ERR_COUNT`` and ``ERR_SUM`` take the block's figures, which are 0 for a CEF block.

Short blocks and short gaps
---------------------------

A block that is opened while the previous block has fewer than 256 beats ends the previous block early and sets ``STATUS.BLOCK_SHORT``. The short block's beats are processed as usual, its history bit is 0, and it gives no estimator update.

The minimum gap is 32 cycles: a block whose ``rx_first`` is sampled at edge t, right after a complete block whose last beat was sampled at t_L, sets ``STATUS.GAP_SHORT`` when ``t - t_L < 32``. A short block sets ``BLOCK_SHORT`` instead.

A block is processed exactly as specified when its ``rx_first`` comes at least 12 edges after the last beat of the block before it, complete or short. At a shorter gap the first beats of the new block meet the last estimate writes of the previous one on a single-port bank, and the last beats of the previous block may take the new block's settings. The outputs of the beats of blocks that give output, sampled in the 12 edges before that ``rx_first`` (``eq_valid`` and ``eq_first`` included), are then unspecified. Other beats give no output. The estimates are unspecified until the next complete CEF block, and so are their errors, which leaves the estimator ``state`` unspecified until the next core reset (``ERR_COUNT`` stays exact). ``ERR_SUM`` is exact again for every block that opens after that CEF block.

Registers
---------

Addresses are byte addresses, and every register is 32 bits wide and word aligned. An address that is not a multiple of 4 is not listed. Writes honour ``s_axi_wstrb`` byte by byte. A write to a read-only field is ignored and gets ``OKAY``. An access to an address that is not listed gets ``SLVERR``, and such a read returns 0. A register read accepted at ``axi_clk`` edge A returns the values that hold after ``clk`` edge A + 1, and its ``s_axi_rvalid`` rises at A + 2.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - 0x0000_0243
     - [0] ``UPDATE_EN``, [1] ``EQ_EN``, [2] ``NV_TRACK``, [7:4] ``STEP``, [10:8] ``SMOOTH``
   * - 0x0004
     - ``NVAR_INIT``
     - RW
     - 0x0000_0040
     - [15:0] initial and fixed noise variance
   * - 0x0008
     - ``INV_POW``
     - RW
     - 0x0000_0800
     - [15:0] reciprocal of the constellation power
   * - 0x000C
     - ``ID``
     - RO
     - 0x4D46_4445
     - constant
   * - 0x0010
     - ``STATUS``
     - RW1C, RO
     - 0
     - [0] ``GAP_SHORT``, [1] ``BLOCK_SHORT``, [2] ``RX_STRAY``, [3] ``DEC_STRAY``, [4] ``REF_TIMEOUT``, [5] ``DEC_PARTIAL`` (from release 1.4) (sticky, write 1 to clear); [8] ``SEEDED``, [9] ``CORE_RESET`` (live, read only)
   * - 0x0014
     - ``BLOCK_COUNT``
     - RO
     - 0
     - [31:0] blocks opened since the core reset, CEF blocks included
   * - 0x0018
     - ``NVAR``
     - RO
     - see text
     - [15:0] estimator ``state``, [31:16] ``nvar`` of the last block opened
   * - 0x001C
     - ``ERR_COUNT``
     - RO
     - 0
     - [10:0] errors counted in the last block that ended
   * - 0x0020
     - ``ERR_SUM``
     - RO
     - 0
     - [25:0] sum of those errors
   * - 0x0024
     - ``REVISION``
     - RO
     - 0x0000_0104
     - [15:8] major release, [7:0] minor release (from release 1.4)
   * - 0x1000 to 0x1FFC
     - ``GI``
     - RW
     - none
     - guard-interval reference, bin 4j+k at 0x1000 + 16j + 4k
   * - 0x2000 to 0x2FFC
     - ``CEF``
     - RW
     - none
     - CEF reference, same layout

``CTRL``, ``NVAR_INIT`` and ``INV_POW`` are reset by ``axi_rst_n``. ``STATUS`` bits [5:0], ``BLOCK_COUNT``, ``NVAR``, ``ERR_COUNT`` and ``ERR_SUM`` belong to the core and are reset by ``rst_n``; ``NVAR[15:0]`` then holds ``NVAR_INIT`` and ``NVAR[31:16]`` is 0. ``SEEDED`` mirrors the lane state. ``CORE_RESET`` is 1 while the core is in reset.

``GAP_SHORT``, ``BLOCK_SHORT``, ``RX_STRAY`` and ``DEC_STRAY`` are set, and ``SEEDED``, ``BLOCK_COUNT`` and ``NVAR[31:16]`` change, at edge t + 1 for the beat, decision beat or ``rx_first`` sampled at edge t. ``REF_TIMEOUT`` is set one or two edges before the ``SLVERR`` response of the access that timed out rises.

Reference memories
------------------

Each reference word holds four bins. A 32-bit access reaches one bin of a word, and a write merges its bytes into the 128-bit word.

An access to GI or CEF is carried out by the core, and only between blocks, at window edges. These are the edges at which no block is open, from the edge after the last beat of a complete block (or from reset) to the edge before the next ``rx_first``. A block therefore reads one version of each reference throughout.

An access accepted at edge A can use the window edges from A + 2 on. A read needs one window edge, and a write two in a row that do not begin at the edge after a read's. A read that is pending together with a write uses the edge after the write's. An access that is pending when a block opens waits for the next window. The response rises within four edges of the first window edge that serves the access. The outcomes are:

- ``OKAY`` when the core carries it out; a read returns the bin's 32 bits;
- ``SLVERR`` when it has waited 1024 ``clk`` cycles without a window long enough for it, with ``STATUS.REF_TIMEOUT`` set and the memory unchanged;
- ``SLVERR`` when it is accepted while the core is in reset, or is still pending when the core enters reset (a write may then have been performed or not).

A reference read answered with ``SLVERR`` returns 0. No access can hang the bus.

Ordering and collisions
-----------------------

- The slave accepts one write and one read at a time, and ``AW`` and ``W`` may arrive in either order or together. A write is accepted at the edge of the later of its ``AW`` and ``W`` transfers, and a read at the edge of its ``AR`` transfer. Writes are performed in the order in which they are accepted.
- A read and a write of the same register accepted at the same ``axi_clk`` edge: the read returns the value before the write.
- A read and a write of a reference memory that are pending together: the write is carried out first, so a read of the same bin returns the new value.
- A control write during a block applies from the next block (see Per-block settings).
- A ``STATUS`` clear and a new event of the same flag at the same edge: the flag stays set.
- A reference write near the opening of a block: a block sees every reference write whose ``s_axi_bvalid`` rises at or before the edge that samples its ``rx_first``, and none that is accepted at or after that edge. A write accepted before that edge and answered after it is seen by the whole block or not at all, and the order is free.
- ``s_axi_rdata`` and ``s_axi_rresp`` are 0 while ``s_axi_rvalid`` is low, and ``s_axi_bresp`` is 0 while ``s_axi_bvalid`` is low.

Resets
------

Let t0 be the first edge that samples ``rst_n`` low and t1 the first that samples it high again. The core is in reset at edges t0 + 4 to t1 + 3. ``rst_n`` must be low for at least 16 ``clk`` cycles, which covers the reset tree of four stages and the handshake with the AXI side, which sees the core reset at its next edge.

- Beats and decision beats sampled at edges t0 + 4 to t1 + 3 are ignored, and the beat sampled at t1 + 4 is the first that is accepted, so a block can open in the first cycle after reset.
- ``eq_valid`` is low from edge t0 + 4 until the first output of a block that opens after the reset, and no beat sampled before the reset gives output after edge t0 + 4.
- ``eq_data`` and ``eq_nvar`` do not change at any edge from t0 + 4 until that first output. The reset drops the settings of the open block together with every beat in flight, and the first block after the reset takes its settings at its own ``rx_first``, so nothing of the interrupted block reaches the ports.
- The lane state (bank pointers, ``seeded``, history), the estimator, the statistics and the sticky status bits are cleared as stated above. The reference memories and the lanes' banks keep their contents.
- Estimate writes and estimator updates still in flight at edge t0 + 4 may or may not take place. Either way the next complete CEF block seeds every estimate again. An estimate write that takes place stores the beat's H', so until then each of these bins holds either its estimate from before the write or that H'.
- After power-up the outputs are undefined until edge t0 + 4 of the first core reset, and the AXI outputs until edge a0 + 2 of the first AXI reset.
- An AXI access to a reference memory that is accepted at an edge from t0 + 4 to t1 + 3, or whose ``s_axi_bvalid`` or ``s_axi_rvalid`` has not risen by edge t0 + 4, gets ``SLVERR``. One accepted at t1 + 4 or later is served. Register accesses go on as normal.

Let a0 be the first ``axi_clk`` edge that samples ``axi_rst_n`` low and a1 the first that samples it high again. The AXI side is in reset at ``axi_clk`` edges a0 + 2 to a1 + 1, and ``axi_rst_n`` must be low for at least 8 ``axi_clk`` cycles.

- The ready and valid outputs are low as sampled at edges a0 + 2 to a1 + 1, and the slave drops without a response any access in progress. The first access that it can accept is at edge a1 + 2.
- ``CTRL``, ``NVAR_INIT`` and ``INV_POW`` hold their reset values after edge a0 + 2, so a block whose ``rx_first`` is sampled at that edge or later takes them.
- The core drops a reference access whose AXI side was reset; a write may then have been performed or not.
- The datapath goes on unchanged.

Both resets may be asserted together, in any order and at any time.

Change after the ECO
--------------------

The ECO changes two steps of the equalization and nothing else. Estimates, errors, the noise estimator, the registers and the edges of every port stay as specified above, and the latency stays 22 cycles for every bin. The model takes the new rules with its ``eco`` option.

The denominator is raised to a floor once it is formed, after a zero sum has been made 1:

- ``den = max(den, 2^(2W - 14))``. den is an unsigned integer of 2W bits with 2F fraction bits. Full scale is the unit channel, ``|H'|^2 = 1`` or ``2^(2F)``, at which Y equals X, so the floor is ``|H'|^2 = 1/64`` (``|H'| = 1/8``, 18 dB under unit gain), which is 0x0004_0000 at W = 16.
- The floor applies to the whole sum, noise term included, and comes before p, m, i, r0 and r1 are found. A floored bin has ``p = 2W - 14``, ``m = 2^15``, ``i = 0``, ``r0 = 65280`` and ``r1 = 65535``, so ``Z = rnd(M * 65535, W + 3)`` before saturation.
- The noise term equals the floor at ``nvar = 64`` (0x40, the reset value of ``NVAR_INIT``), so no bin is floored while nvar is 64 or more.

Each component of the output saturates in place of wrap-around, ``Z = sat(rnd(M * r1, p + 17 - W), 14)``. I and Q are clamped separately:

.. list-table::
   :header-rows: 1

   * - ``rnd(M * r1, p + 17 - W)``
     - Component on ``eq_data``
   * - above 8191
     - 8191 (0x1FFF)
   * - from -8192 to 8191
     - the value itself
   * - below -8192
     - -8192 (0x2000)

Change after release 1.3
------------------------

Release 1.4 adds one status flag and one register, and changes nothing else at the ports. Both are marked "from release 1.4" in the register table. Releases 1.0 to 1.3 have neither: ``STATUS[5]`` reads 0 there, and an access to 0x0024 gets ``SLVERR``. The model takes the new rules with its ``metal`` option.

``STATUS.DEC_PARTIAL`` is set when a complete data block ends with ``count`` from 1 to 1023 (a multiple of 4 from 4 to 1020, since decisions come four bins a beat), so some of its bins had an eligible decision and others had none, and the estimator held its ``state``. It is set at edge t_L + 11, where t_L is the edge that sampled the block's last beat, 13 edges before ``ERR_COUNT`` takes the same count. A CEF block, a data block with ``count`` 0, a complete block with ``count`` 1024 and a short block never set it, whatever their count.

The flag behaves exactly as bits [4:0] do:

- it is sticky, and a write with ``s_axi_wstrb[0]`` set and ``s_axi_wdata[5]`` at 1 clears it;
- the write is performed at the ``axi_clk`` edge A at which ``s_axi_bvalid`` rises, and the clear is taken at the next ``clk`` edge, A + 1, and not at A + 2, which ends that ``axi_clk`` cycle;
- a set event at edge A is cleared at A + 1, a set event at A + 1 leaves the flag set, and one at A + 2 sets it again after the clear;
- it is cleared at every edge at which the core is in reset, and an AXI reset leaves it as it is.

``REVISION`` at 0x0024 is read only and reads 0x0000_0104 (major 1, minor 4) with ``OKAY``. A write to it gets ``OKAY`` and changes nothing. Addresses from 0x0028 up to 0x0FFC stay unlisted and get ``SLVERR``.

Partition boundary
------------------

The lanes are hardened, so the top and the lane keep these edges, for a beat sampled at the port at edge t:

.. list-table::
   :header-rows: 1

   * - Lane port
     - Edge at which the lane samples it, or loads it
   * - ``rx_valid``, ``rx_first``, ``rx_cef``, ``rx_data[23:0]``
     - sampled at t + 1; only accepted beats are passed on
   * - ``cfg_step``, ``cfg_nvar``, ``cfg_update_en``, ``cfg_eq_en``
     - sampled at t + 2 for beat 0; the top holds them from t + 1 until the next block's t + 1
   * - ``ref_valid``, ``ref_data[31:0]``
     - sampled at t + 3 (X in a data block, R in a CEF block; ``ref_valid`` is 1 for a used decision beat)
   * - ``err_valid``, ``err_sq[15:0]``
     - loaded at t + 8
   * - ``eq_valid``, ``eq_first``, ``eq_data[27:0]``
     - loaded at t + 20; the top's port register loads at t + 21
