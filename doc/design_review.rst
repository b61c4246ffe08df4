Minke-FDE design review
=======================

The plan was reviewed before any design work by reading it against the requirements alone. Each pass worked concrete cases through the plan step by step, first in normal operation, then at limits, errors and mode changes, and then through the budgets, which were recomputed. Only faults that could be shown with a failing case were kept. Each was checked against the plan and the plan was then fixed. A second reading of the plan added row 16. Rows 17 and 18 record what the top's coverage and mutant analysis leave unreached, and why no test can reach it. Row 19 does the same for the lane's mutant analysis, and row 20 records a gap in the testbench that a lane mutant showed, and the check that closes it. Rows 21 to 24 are the findings of the review of the ECO. Row 28 records two survivors of the gated lane's mutant analysis. Rows 25 to 27 are the findings of the review of release 1.1, in which the plan of release 1.1 was read against the requirements, the plan and the project as built at release 1.0. Rows 29 to 31 are the findings of the review of release 1.2, in which the plan of release 1.2 was read against the requirements, the plan, the locked limits of the fast levels and the project as built at release 1.1, with release 1.1's sign-off slacks from a clean rebuild. Row 32 records a survivor of the fast levels' mutant analysis. Rows 33 to 35 are the findings of the review of release 1.3, in which the plan of release 1.3 was read against the requirements, the plan, the locked limits of the spares levels and the project as built at release 1.2. Rows 36 to 40 are the findings of the review of release 1.4, in which the plan of the metal-only change was read against the requirements, the plan, the locked limits of the metal level and the project as built at release 1.3. Rows 41 to 48 are the findings of the review of release 1.5, in which the plan to judge the timing views against the layout was read against the requirements, the plan and the project as built at release 1.4, with release 1.0's lane views, parasitics and sign-off report read from a build of it. Rows 49 to 53 are the findings of the review of release 1.6, in which the plan of the compact derivative was read against the requirements, the plan, the locked limits of the two compact levels and the project as built at release 1.5, with the floorplan, pin and bump scripts read and the outline arithmetic redone.

A serious fault gives wrong output, a hang or a result that passes sign-off while the silicon would fail. A moderate fault gives wrong results in some cases, and a minor one loses margin. Testbench runs of ``tb/minke_fde_tb.sv`` are named by their plusargs. ``make xprop`` is the four-state reset simulation, ``make scan-shift-lane`` and ``make scan-shift-top`` shift every chain through the netlists, and ``scripts/check_floorplan.py`` is the floorplan check in CI. Timing, grid, ir and goals are sign-off checks, which ``make signoff`` runs on every level.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 32 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The register file's flops are clocked through gates enabled only by write enables. While ``axi_rst_n`` is low and nothing is written, the gated clock never rises, the reset never loads, and the control bits stay unknown in a four-state run, so ``eq_valid`` goes unknown after the first CEF block.
     - serious
     - Every gate enable is ORed with its domain's reset. Valid, first, bank and state flops stay on ungated clocks.
     - ``make xprop``, ``+test=resetlen``
   * - 2
     - A group of stages (the reciprocal, say) is gated by the valid at its input. After beat 255 that enable drops, the later stages freeze on earlier beats, and the last bins of the block leave with another beat's reciprocal. In the update group the wrong H' is written back in every block.
     - serious
     - Each stage's data registers are enabled by the valid of the beat that the stage captures, and the valid chain is not gated.
     - ``+test=workload``, ``+test=gaps``
   * - 3
     - Blocks 99 and 101 carry data and block 100 is a CEF block. With block 101 the loop returns block 99's decision, so the error against the new seed pulls it back toward the old channel (all the way at k = 0) and 1024 large errors enter the noise estimate. A core reset between frames does the same.
     - serious
     - A decision counts only if its block was equalized with the current seed, by a history bit for each of the last two blocks, cleared by reset and by a CEF block.
     - ``+test=preamble``, ``+test=resets``
   * - 4
     - The reference-memory handshake used toggles. A core reset alone makes the core replay the last write and the AXI side see a response with nothing outstanding. An AXI reset alone leaves the core finishing a stale write that is taken for the next access. A stream without gaps makes an access wait for ever.
     - serious
     - Level request and acknowledge, both halves cleared by either reset. Access is granted only between blocks, and ends with SLVERR on a time-out (Minke-FDE interface specification, section Reference memories), when the core reset asserts, and during core reset.
     - ``+test=resets``, ``+test=axi``
   * - 5
     - The lanes stood around a 50 um spine and a 59 um band, but the top holds only about 1,200 um^2 of logic, so both were plain channels four to five times the specification's 12 um.
     - serious
     - A 2x2 lane cluster with channels within 12 um, and the top's logic in a north and a west strip along the die edges.
     - ``scripts/check_floorplan.py``
   * - 6
     - The noise estimator divided each block's sum by 1024 even when no decision arrived (two blocks after a preamble or reset, partial decision blocks), so the smoothed variance fell toward zero and faded bins lost their regularization in every frame.
     - moderate
     - The estimator counts the errors and updates only when all 1024 bins gave one, and holds otherwise. CEF blocks give no errors.
     - ``+test=nodec``, ``+test=preamble``
   * - 7
     - A ``rx_first`` 8 cycles after the last beat loads new settings while the old block's last beats are still in the pipeline, and before the new noise variance is ready. A third multiply stage also moves the estimate write.
     - moderate
     - The lane takes the block's settings when beat 0 passes its third stage, and the top hands the noise variance over at the edge that the specification fixes. The minimum gap is 32 cycles, a shorter gap or a short block is flagged, and results are exact down to a gap of 12 edges. Below that the specification leaves the beats concerned unspecified.
     - ``+test=gaps``
   * - 8
     - On a 0.864 x 4.32 um grid no lane outline is both 1.4:1 and 54% (108.864 x 77.76 um gives 56.2%, 114.912 x 82.08 um gives 50.4%), and the stated 111 x 79 um was on neither grid.
     - moderate
     - Width a multiple of 0.432 um and height of 2.16 um, ratio within 1% and utilization within half a point, derived in the plan.
     - ``scripts/check_floorplan.py``
   * - 9
     - The scan outputs are tied low in the RTL but driven by the last flop of each chain once stitched, so an equivalence run or a netlist testbench that compares them fails.
     - moderate
     - Equivalence holds ``scan_en`` at 0 and leaves the scan outputs out, and the testbench does not judge them. A shift simulation covers the chains.
     - ``make fde_lane-equivalence``, scan shift simulation (not yet written)
   * - 10
     - The lanes leave reset one or more cycles after the top's port stage, so a ``rx_first`` in the first cycle after reset is lost in a lane but not in the top.
     - moderate
     - The top's port valids are released from a reset leaf of the same depth as the lanes'.
     - ``+test=resets``
   * - 11
     - The 10% derate on the typical-only SRAM view is below the kit's SS to TT ratio of about 1.45, so the read stages could look safe only because of the model.
     - minor
     - The read stages are budgeted at 1.45 times the typical clock-to-output.
     - timing
   * - 12
     - The lanes' north edges touched the 5 um grid halo of the keep-out exactly, so any snapping puts lane rails or top straps inside it.
     - minor
     - The north strip is at least 37 um tall, with 2 um beyond the halo.
     - ``scripts/check_floorplan.py``, grid
   * - 13
     - Sampling ``axi_clk`` as data to find its phase always meets a transition.
     - minor
     - The phase comes from a flop toggled by ``axi_clk`` and sampled by ``clk``.
     - ``+test=axi``
   * - 14
     - X = D + G wraps around in 16 bits when G is near full scale.
     - minor
     - X saturates at 16 bits.
     - ``+test=arith``
   * - 15
     - The reference SRAMs' supply pins are on M4, but the top had no M5 straps to reach them.
     - minor
     - The top's own areas get M5 straps that cross each SRAM's M4 pins at least twice.
     - grid, ir
   * - 16
     - The top's drop analysis had loads only for its own SRAMs. The lanes draw 80 mW in their SRAMs alone, plus their cells and clock trees, so without their load the top can pass its 2% share while the real drop exceeds 3%.
     - moderate
     - Each lane copy is loaded with its own run's total power in the top's analysis, and the goal ``lane_load_mw`` of the top's sign-off configuration fails when a lane carries less than 20 mW.
     - ir, goals
   * - 17
     - Coverage of the top leaves four lines and four branches of the register file's AXI channels unreached: the ``default`` arms of the write and read channel state cases (``fde_axi_regs.sv`` lines 216 and 217, 465 and 466) and the implied else at lines 205 and 454, where a channel in ``CHANNEL_REF`` sees the acknowledge high and its own request low.
     - none
     - None, because no input reaches them. The state registers load only ``CHANNEL_IDLE``, ``CHANNEL_REF`` and ``CHANNEL_RESP``, so code 3 never occurs after reset. The core drops its acknowledge at the first ``clk`` edge after the request falls, while a channel needs at least three more ``axi_clk`` edges (response, handshake, next address) to enter ``CHANNEL_REF`` again, and either reset clears both halves. A channel therefore always enters ``CHANNEL_REF`` with the acknowledge low. The arms stay as safe defaults.
     - coverage, which lists them as unreached
   * - 18
     - Two mutants of the top's mutant analysis survive. One holds lane 0's clock gate of update stage 8 open (``fde_lane_update.sv`` line 68). The other removes the reset term from lane 2's settings gate (``fde_lane.sv`` line 78), so that the lane's copies of ``UPDATE_EN``, ``EQ_EN``, ``STEP`` and the noise variance keep their old values through a core reset.
     - none
     - None, because neither change reaches a port. Stage 9 and the squared error load stage 8 only in reset or with a beat that stage 8 took at the edge before, and the squared error counts only with its valid. The top passes no beat to a lane before a ``rx_first``, so every beat that meets the settings belongs to a block whose beat 0 has loaded them. ``eq_data`` and ``eq_nvar`` do not load during a reset. The testbench sees only the ports, as sign-off requires, and the flattened design of the mutant runs keeps no internal names.
     - mutants, which count both as survivors within the bars
   * - 19
     - Seven mutants of the lane's mutant analysis survive. Five hold the clock gate of a lane data stage open in every cycle: reciprocal stage 17 (``fde_lane_reciprocal.sv`` line 36, two mutants) and update stages 6, 9 and 10 (``fde_lane_update.sv`` lines 66, 69 and 70). The sixth opens the gate of update stage 6 in every cycle outside a reset, and during a reset only with a beat. The seventh drops bit 12 of the estimate from the zero test of the denominator (``fde_lane_equalizer.sv`` line 92).
     - none
     - None, because none of them reaches a port. A data stage is read only by the next stage, at an edge at which a beat moves on, and that beat was loaded into it at the edge before. The estimate memory writes only with the valid of cycle 10 as well. The extra loads in idle cycles and the loads that the reset no longer forces therefore change registers that are loaded again before they are read, and the lanes' outputs during a reset, which the top's port register does not take. The zero test turns a zero denominator into 1, and the mutant also adds 1 for the estimate 0x0000_1000 with a noise variance of 0, where den is 2^24. The normalizer keeps only the 16 bits from the leading one down, so p, m, r1 and Z stay as they were.
     - mutants, which count all seven as survivors within the bars
   * - 20
     - A mutant of the lane's mutant analysis survived that keeps the beat valids of update stages 5 to 10 through a core reset (``fde_lane.sv`` line 258). The beats in those stages still write their estimates after the reset has cleared their eligibility, so all but the most advanced write the estimate that they read, which the block before wrote, unchanged. A short preamble after the reset leaves those bins unseeded, and the next data block equalizes them with an estimate that is neither the old one nor the update. The testbench took every estimate write in flight at a core reset as unknown and never judged those bins.
     - none
     - The specification now states that an estimate write that takes place stores the beat's H', so each such bin holds its old estimate or H'. The testbench keeps both values for each such bin and accepts an output with either. The preamble run stops a tracking block with a core reset, follows it with a 64-beat preamble and judges the bins in flight in the next data block against both values, and fails when fewer than 32 of them were judged.
     - ``+test=preamble``, which fails on that mutant
   * - 21
     - The ECO took full scale as the largest ``|H'|^2`` of the estimate's format (``|H'| = 8``) and so floored den at ``|H'|^2 = 1``, the unit channel, which floors every bin weaker than 0 dB. At H' = (2048, 0), a -6 dB bin, with X = (384, 384), Y = (192, 192) and the reset noise variance 0x40, the frozen design gives Z = (2891, 2891), which slices to 384, and the floor gave (768, 768), which slices to 128. At that noise variance the floor took 61.6% of the bins of the testbench's usual channel.
     - serious
     - Full scale is the unit channel, so the floor is ``|H'|^2 = 1/64`` (``2^(2W - 14)``, ``|H'| = 1/8``), which the noise term alone reaches at 0x40. The scaled output then reaches 128 ``|Y|`` and takes 20 bits, and the floor test is 14 or more leading zeros of den.
     - model tests of the weak bin, the floor at every width and the clamp edges; ``+test=model`` and ``+test=deepfade`` of the ECO'd testbench, which both fail on the first patch's RTL
   * - 22
     - The ECO's saturation sat in cycle 21, which has no reserved slack, behind a 17-bit increment. After the layout ECO that stage was the lane's worst path, -75 ps at SS before repair and +6.3 ps after.
     - moderate
     - The clamps act in cycle 20, one of the two stages kept light for the ECO. From the 20-bit scaled value, ``scaled_r_20`` and ``scaled_i_20`` load 0x3FFE or 0x4000, which the frozen rounding of cycle 21 turns into 0x1FFF or 0x2000, so cycle 21 and ``eq_data`` stay as frozen and no register is added. A trial layout ECO of this logic routed at +8.8 ps before repair.
     - the model test of the clamp for every 20-bit value, the third frame of ``+test=deepfade`` at both clamp edges; timing of the ECO'd lane's sign-off, still to be run on the new patch
   * - 23
     - The plan stated the ECO's move budget from the estimate, 750 of 25,000 instances, while the frozen lane has 21,004 instances besides its fill cells.
     - minor
     - The plan gives 630 of 21,004, which is 3%.
     - the goal ``unmoved_share`` of the ECO'd lane's sign-off
   * - 24
     - The plan's stage table put the rounding in cycle 20, while the RTL rounds in cycle 21.
     - minor
     - The table puts the exponent shift in cycle 20 and the rounding in cycle 21.
     - none, a correction of the plan
   * - 25
     - At the top, release 1.0's clock-tree hooks take each reference SRAM clock pin off the tree before clock tree synthesis and reconnect it beside a register leaf afterwards, and they expect the pin on the net of the ``clk`` port. With the gate in the wrapper the pin lies on the gate's output. The reconnection then looks for a port on an internal net and stops the stage, and a reconnection patched to run would hang the macro on a register leaf past its gate. Equivalence would still pass, because ``ce_in`` still makes the macro hold. Without the hooks the macros sit on the branch balanced to the lanes, about 260 ps ahead of the registers that drive them, and the CEF memory's ``addr_in`` goes from +136 ps to about -125 ps of setup slack at SS. An ICGx1 that drives the 25 fF clock pin alone gives 330 ps of transition.
     - serious
     - The hooks move the gate's clock input instead of the macro pin, and trace the clock through clock gates as well as buffers. Each gate drives its macro through a leaf buffer that the layout adds. A report step fails when an SRAM clock pin is not driven through a gate of its own.
     - ``make sram-clocks-gated``, seen to fail on a bypassed gate by ``make sram-clocks-gated-case``, and the clocks, slack and electrical (slew) checks of the sign-off of ``minke_fde_gated``
   * - 26
     - Folding the ECO into ``rtl/`` and ``tb/`` breaks ``make eco-deepfade-frozen``, which shows the deep-fade run failing on the frozen RTL, and leaves ``eco/rtl.patch`` unable to apply. It also loses the frozen design and its ECO, while the requirements ask make to rebuild the databases from before and after the ECO. Putting the power window and goals into the limits files of release 1.0 also fails the release 1.0 levels, which include them (the ungated lane draws 47.8 mW against a goal of 44.0 mW).
     - serious
     - Release 1.1 is a derivative built beside release 1.0. ``rtl/``, ``tb/`` and ``eco/`` stay as they are, and the gated RTL is a patched copy of the ECO'd RTL with levels and configurations of its own. The window and the goals stand in the locked limits files of the gated levels.
     - ``make signoff``, which builds release 1.0, frozen and after the ECO, and then the gated levels, and the lock check on all six configurations
   * - 27
     - Goals of 44.0 mW for the lane and 203.0 mW for the top pass a lane that has lost the gates of both estimate banks (43.6 mW), and a top whose reference gates are all bypassed (about 199.6 mW with lanes at 42.4 mW). The top's goal then never tests the top's half of the change.
     - moderate
     - The goals are 43.5 mW and 200.0 mW, which catch the lane case. The top's figure cannot single out its own gates, because a top with both of them bypassed still reads about 199 mW. The report step of row 25 shows that every SRAM clock is gated, and the power record lists each SRAM macro's power beside its enabled share.
     - the power goals of the sign-off of ``fde_lane_gated`` and ``minke_fde_gated``, ``make sram-clocks-gated``, and the power record ``runs/power.rst``
   * - 28
     - Two mutants of the gated lane's mutant analysis survive on the estimate banks' enables: mutant 25 reads both estimate banks in every valid beat (``fde_lane_bank_control.sv`` line 96), and mutant 92 holds bank 1's chip enable high (line 98). Each adds SRAM reads, and with them clock edges, in cycles whose read data no register takes. The write still wins the address and write enable where both fall in one cycle, and the cycle-4 register takes the selected bank's output at the edge after its read, before a later read changes it. At release 1.0 the sign-off command set such mutants aside as reads that no output uses, and it does not do so once the enable also drives the bank's clock gate.
     - none
     - None. The extra reads change only power, which the locked testbench does not judge, and the reading above is by inspection of the RTL, not a proof.
     - mutants, which count both as survivors within the bars
   * - 29
     - The plan moved the guard-interval read a cycle earlier, on a predicted bin counter, to recover its stage at 800 ps. Its address (``rx_first_q ? 0 : beat_count``), its enable (``dec_used``, from ``dec_valid_q``, ``dec_first_q`` and ``rx_first_q``) and the reference engine's window (``!block_open && !accept``) all come from the port registers, so a prediction fails in two of the locked runs. In ``+test=gaps`` a block of 100 beats is followed 30 cycles later by a full block with a decision in every beat, and the early read for bins 0 to 3 takes row 100 (bins 400 to 403), so their H' is wrong. In ``+test=axi`` a reference write lands 1 to 12 edges before a block opens, the engine still holds the SRAM while ``rx_first`` is only at the port, and bins 0 to 3 read the engine's row. Deciding from the raw ports does not fit either, because ``dec_valid`` to its gate enable has -1.7 ps at 800 ps with no logic on the path.
     - serious
     - The read stays in cycle 2. Its stage, -17.6 ps at 800 ps from ``rd_out[37]`` to ``lane_ref_data[45]`` by release 1.1's slack, is to be recovered with SLVT cells on the saturating adder and, where that falls short, by clocking the guard-interval SRAM's gate up to about 20 ps earlier, which its inputs allow (``addr_in`` keeps +33 ps of setup at 800 ps and +50 ps of hold at FF). The SLVT cells of the repair were enough, so the gate was not moved (``make sram-timing-fast``).
     - ``+test=gaps`` and ``+test=axi`` of the locked testbench on the fast RTL, and the setup and hold of ``minke_fde_fast`` at SS and FF in its sign-off
   * - 30
     - Release 1.1's lane starts at 53.92% of the frozen core against the ceiling of 54.5%, which leaves 45.7 um^2, about 125 scan flops. Synthesis sizes the netlist for the clock that it reads, so a synthesis at 800 ps with the ECO stages' 250 ps of extra margin, or four 32-bit registers duplicated in the RTL for fanout, takes all of that room. In release 1.1 the synthesis settings alone moved the figure by 1.06 points.
     - moderate
     - The fast lane is synthesized exactly as release 1.1's lane is, to its 888.9 ps constraints at high effort with the ECO stages' margin, and only the layout times it at 800 ps. A synthesis without that margin came out larger. The floorplan's repair, which sizes the netlist before the first placement, reads the synthesis constraints too, because at 800 ps it added 0.45 points. Fanout is duplicated by the repair after placement, whose cells the starting utilization does not count. Every flop that the RTL adds to the lane counts against the room, the reset register at the pin included.
     - the floorplan check of ``fde_lane_fast`` (starting utilization), in CI and in ``make signoff``
   * - 31
     - Two groups of top paths fail at 800 ps that the plan did not list. The AXI write word into the CEF read-modify-write (``u_axi_regs.aw_addr[13]`` to ``wd_in[103]`` of ``u_cef_ram``) has -3.7 ps, with 17 endpoints within 120 ps, and no change to the guard-interval read reaches it. The ``dec_valid`` port has -3.8 ps to ``dec_valid_q`` and -1.7 ps to its gate enable.
     - minor
     - The write's word, data and strobes are captured in ``clk`` registers (``merge_word``, ``merge_data``, ``merge_strb``) at ``start_write``, and the merge a cycle later reads them. The level request holds the AXI side's values until the write is acknowledged, so no port cycle moves. The stage of the fast top that takes back surplus hold buffers covers ``dec_valid`` as well as ``dec_data``.
     - the setup of ``minke_fde_fast`` at SS in its sign-off, and ``+test=axi`` and the other runs of the locked testbench that write the reference memories, on the fast RTL
   * - 32
     - Mutant 13 of the fast levels' mutant analysis survives. It holds ``u_lane0.u_reset_pin.reset_n_out`` at 0 in the term ``!rst_n`` of the enable of ``u_lane0.u_update.u_gate_8`` (``fde_lane_update.sv`` line 68 of the fast copy), so that gate's enable is always high and the data registers of update stage 8 are clocked in every cycle. It acts as the first mutant of row 18 does, now through the lane's own reset register.
     - none
     - None. The gate opens in every cycle of a reset in the fast design as well, so the mutant changes only cycles outside a reset without a beat in stage 7, in which stage 8 loads again from what stage 7 still holds. Outside a reset, stage 9 loads stage 8 only with ``beat_valid[8]``, and ``err_sq`` only with ``eligible[8]``, which implies it. Either one means that stage 8 took a beat at the edge before, which the fast design clocks too, so no register that stage 8 feeds loads a different value and no output can differ. In ``shift`` the gate is open in both designs. Only the power changes, which the locked testbench does not judge. This reading is by inspection of the RTL, not a proof, and the locked testbench cannot gain a test for it.
     - mutants, which count it as a survivor within the bars
   * - 33
     - The top's fences cover the north strip on both sides of the keep-out (register file, estimator), the whole west strip and the east mouth, where most clusters lie. Spares inserted after global placement belong to no group, the fence hook adds free cells to their fence but skips registers, and the legalizer keeps free cells out of fences. A strip cluster's flops then land 40 to 65 um away (from (55, 186) um to the rows under the keep-out halo, or from (22, 130) um to the horizontal channel), so every strip cluster is incomplete, or passes by name with its flops beyond the 30 um reach. The lane's ECO rooms are exclusive regions that split a cluster the same way.
     - serious
     - Every spare, flops included, joins the group of the fence or exclusive region that its site lies in.
     - the spare check (reach, complete clusters, cluster spread) on the final levels of ``make signoff``
   * - 34
     - Every spare flop on ``clk``, yet the pool is densest at the register file, which runs on ``axi_clk``. A fix there that needs a register, on a ``clk`` spare, captures the ``s_axi_*`` inputs (800 ps outside delay) at the next ``clk`` edge with 800 - 800 - 27 = -27 ps before any logic, and can join no chain without mixing clocks. Moving its clock pin onto the ``axi_clk`` tree is a clock-net change.
     - serious
     - Clusters in the register file's fence hold flops on the ``axi_clk`` tree, meant for its chain. The spare check traces every spare flop's clock to its port and fails when it differs from its cluster's.
     - the spare check (clock of every spare flop) on the final levels, and the crossings and timing of ``minke_fde_spares`` in its sign-off
   * - 35
     - The planned bad case, one cluster removed, need not fail. With a grid pitch under 30 um a point near a removed inner site is still within 30 um of a neighbour, and removing a whole cluster never leaves a cluster incomplete.
     - moderate
     - Two bad databases: one spare type deleted from one cluster, and the cluster removed whose loss raises the reach most, which takes the reach above 30 um.
     - ``make spares-check-case`` on the final lane, and in CI on the lane after the insertion (``make spares-placed-check``)
   * - 36
     - ``status_clear`` is an ``axi_clk`` register, so ``clk`` sees it at two edges, and STATUS bits [4:0] take the clear at the first only (``axi_fresh`` in the bin distribution). A DEC_PARTIAL flag in the estimator with only a clear and a read net would take the clear at both: a STATUS write performed at ``axi_clk`` edge A (``clk`` edge c0) clears at c1 and again at c2, so the event of a block with count 500 at c1 is set and then cleared at c2, after the write's response, and is lost.
     - serious
     - The flag sits beside bits [4:0] in the bin distribution, on a ``clk`` spare flop of the west strip, and takes its clear with ``axi_fresh``. Only the set term crosses from the estimator, about 150 um, through three spare buffers.
     - ``+test=partial`` of the metal testbench, with the set event at each of the two ``clk`` edges of a clear's ``axi_clk`` cycle, and the equivalence of ``minke_fde_metal`` with the patched RTL's synthesis in its sign-off
   * - 37
     - An incremental route on the routed top of release 1.3 moves neighbouring nets and clock trunks, whatever their wire type or dont_touch, so M5 to M7 change and the frozen layers fail, or, limited to M4, the route stops at old guides. Clock nets route from M4, which holding M5 to M9 does not protect.
     - serious
     - The changed nets are routed alone on M2 to M4 in a scratch session from the DEF in which every other net, clock nets included, is special with its shapes, and their wiring is spliced into the patched DEF. A net that the change must touch may have no wiring above M4, so the change reads each signal from a copy that has none.
     - the frozen check of ``minke_fde_metal`` (base layers and layers), the held-net check, which finds every other net and all 246 clock nets as in release 1.3 (``make metal-held-nets``), and the clock skew check on the metal top
   * - 38
     - The scan count subtracts every flop named ``spare_NN_``, so the two used spares are left out while their chains grow by one, and the count fails. Chains 16 and 17 hold 700 flops each, the stitch's limit (the scan bench's and the floorplan check's), so the chain that takes the flag, at 701, fails both.
     - moderate
     - A spare flop counts as spare only while its scan enable is tied. The metal level allows 701 flops on the chain that takes the flag, because a load then takes 7.01 us at 100 MHz, within the plan's 8 us.
     - scan shift through every chain of the metal top (``make scan-shift-top-metal``) and its floorplan check (``make minke_fde_metal-check``), each with its failing case at 700
   * - 39
     - The plan drew the change in M1 to M4, while the integration notes name M1 a base layer, and the frozen layers left M1 unchecked, so an edit on M1 would pass sign-off and break the rule given to the chip team. Signals route from M2.
     - moderate
     - The frozen layers also hold M1, and the change is drawn in V1 to V3 and M2 to M4, six masks. The sign-off's layer comparison counts a V1 via on M1 as well, so each access via of the change reads as new M1 there; the project's mask comparison of both releases' GDS shows the merged M1 unchanged, and the item stays open with that reason.
     - the frozen layers of ``minke_fde_metal``, and ``make metal-masks`` with its two failing layouts (``make metal-masks-case``)
   * - 40
     - The four-state reset check judges qualifiers and handshakes and leaves ``s_axi_rdata`` out, reading only ID, so a flag without a reset term still passes it.
     - minor
     - The metal copy of the check reads STATUS after both resets and judges ``s_axi_rdata[5]``.
     - ``make xprop-metal``, seen to fail on a flag without its reset (``make xprop-metal-case``)

   * - 41
     - The top's sign-off counts its port budgets from the mean clock arrival of its own registers, since the arrival procedure skips macros, while flat timing counts the lanes' registers as well. The same top-only path (``dec_valid`` into the decision gate) reads +16.1 ps at sign-off and +9.4 ps flat at release 1.2, and +7.3 against +17.9 ps at release 1.3, so every ``clk`` port carries an offset of 7 to 10 ps that a 5 ps bar fails on a correct view, or that hides an error.
     - serious
     - Both sides of every comparison read one fixed file, the clock-port constraints of the context and corner, with the level's own mean register arrival added to each input delay and taken from each output delay, as the hand-off SDC is written. The difference between the top's own mean and the flat mean is reported per corner.
     - ``make views-check`` on every level, and its reference lines in ``runs/views.rst``
   * - 42
     - The view's ``min_clock_tree_path`` and ``max_clock_tree_path`` are the earliest and latest register latency, about 16 ps either side of the mean on the frozen lane at SS, and the 5% derate alone spreads them by about 11.6 ps, so a 5 ps bar of each bound against the mean fails every correct view.
     - serious
     - The midpoint of the bounds against the flat mean register arrival, and each bound against the flat earliest early and latest late latency, each within 5 ps. The bounds are not narrowed to pass, since the top's tree builder reads them.
     - the insertion items of ``make views-check``
   * - 43
     - The lane's constraints set budgets with the arrival procedure, which on a single Liberty instance finds no register and counts from the clock port, while the view's arcs already hold the lane's insertion: every input reads 231 ps optimistic at SS (126 ps at FF) and every output as much pessimistic. Placed views exist only for ``func`` at SS and FF.
     - serious
     - The lane gets clock-port constraints for each context and corner, written as the hand-off SDC is, and both the placed lane and its view as a single instance are timed under them. The placed lane gets views of each context.
     - ``make views-check-placed`` in CI, with its two failing cases (``make views-check-placed-cases``)
   * - 44
     - Both modes' constraints hold ``scan_en`` by case analysis, and the hand-off sessions unset the flow's free-enable switch, so no view has a ``scan_en`` arc, flat timing in ``shift`` holds it too, and a port that flat timing constrains and the view does not cannot show the gap. A rule that every port must be read would fail ``scan_en``, ``clk`` and ``axi_clk`` on correct views. The spares top's ``scan_en`` misses (-68.7 ps) exist only with the enable free, which neither compared timing used.
     - serious
     - A third context, ``scan_en``: the shift constraints without the case analysis, with the enable budgeted as a shift-mode input against ``clk`` and, added, ``axi_clk``. Views, flat timing and the check run in it, and the spares top's ``scan_en`` paths are read there. Clock ports are judged by their insertion.
     - ``make views-check`` in the ``scan_en`` context; the ``scan_en`` cause in ``runs/views.rst``
   * - 45
     - A corrected view 10 ps pessimistic on release 1.2's ``scan_out`` (+15.9 ps flat, +9.2 ps at the top's own reference) puts ``minke_fde_fast`` at -0.8 ps, and its layout may not change.
     - moderate
     - The pessimistic bar is 10 ps without a cause. A released top that goes negative on the corrected views while its flat timing passes is listed with both figures in its release row and in ``signoff/pending``, and its layout does not change.
     - the sign-off of every top on the corrected lane views in the clean ``make signoff``
   * - 46
     - Only setup at SS and hold at FF were to be judged, while sign-off also checks hold at SS through the SS view and reads the TT view, and the hand-off ships TT.
     - moderate
     - Setup and hold at SS, TT and FF.
     - ``make views-check``
   * - 47
     - Worst slack per port hides an optimistic table on the other edge: on ``scan_out[3]`` at SS the late fall is 367.1 ps and the late rise 361.4 ps, so a rise table made 20 ps faster leaves the worst slack on the fall edge and the planned bad case passes. The first timing group of each output is the early one, so editing it moves only hold, and pessimistically.
     - moderate
     - Each port is compared by edge, and the bad case edits the late table of the edge that sets the port's worst slack.
     - ``make views-check-placed-cases``
   * - 48
     - The views and the hand-off SPEF come from the flow's extraction, whose net capacitance runs about 14% above sign-off's (median ratio 0.876 over 22,165 nets), while the plan named a SPEF corner difference that does not exist (sign-off's SS and FF files are identical).
     - moderate
     - The corrected views and the hand-off SPEF are written from sign-off's extraction, and the extraction that each side reads is a named candidate of the causes.
     - ``make views-check``; the causes in ``runs/views.rst``
   * - 49
     - The requirements ask for 54% starting utilization in each partition, and the floorplan check holds every lane to 54% within half a point. On the 0.432 x 2.16 um grid at 1.4:1 only release 1.0's lane of 106.704 x 75.6 um lies in that window, so a compact lane of 96.768 x 69.12 um (65.5%) or 99.792 x 71.28 um (61.5%) fails the check. The plan's list of the targets that stay left utilization out without saying why. Held at 54%, the derivative could shrink only its channels, about 4% of the die.
     - serious
     - The plan states that the starting utilization is the one figure that a smaller outline cannot keep for the same logic. The requirements' 54% stays the target of the base block, which releases 1.0 to 1.5 meet. The compact lane's figure is its own, chosen by the trials and frozen with its outline, and the README gives both.
     - the compact lane's floorplan check against its frozen starting utilization (``make fde_lane_compact-check``), with its case (``make fde_lane_compact-check-case``); the README's targets table
   * - 50
     - The 99 rx pins on M4 need 6.704 um with their clearance. They enter in the gap between the guard-interval SRAM at the die's south edge and the CEF SRAM at the north lanes' origin, 84.0 to 90.72 um in release 1.0. With 69.12 um lanes and a 10.8 um channel the gap is 0.24 um and the pin script stops, and with 71.28 um lanes and a 6.48 um channel the two SRAMs overlap and the geometry stops. Every candidate outline has a lane height and channel of 79.92 um or less, against the 86.38 um that the gap needs.
     - serious
     - The CEF SRAM stands 6.72 um above the guard-interval SRAM whatever the lane height, with its top at 174.72 um of a 192.24 um die. The rx pins keep their gap and the rx registers turn into the horizontal channel. The geometry stops when the gap or the SRAM's top does not fit, and the trials read the congestion at the guard SRAM's pin face.
     - the compact top's floorplan check (``make minke_fde_compact-check``, items ``macros:cef_gap``, ``pins:rx_gap`` and ``macros:cef_top``) with its case (``make minke_fde_compact-check-case``); the geometry stops, FLW 906 in the floorplan and FLW 924 in the pin script; the global route and congestion maps of the outline trials (``runs/compact.rst``)
   * - 51
     - The fast top has 1,400 ``clk`` flops on two chains of 700, and release 1.4's RTL adds the ``DEC_PARTIAL`` flag, so a top synthesized from it has 1,401. The stitch splits them into 700 and 701 and stops at its limit of 700, and the scan bench and the floorplan check fail with it. The ports are release 1.4's, so no chain can be added.
     - serious
     - The compact top allows 701 flops on one ``clk`` chain in the stitch, the scan bench and the floorplan check, for the reason of row 38. A load then takes 7.01 us at 100 MHz, within 8 us.
     - scan shift through every chain of the compact top (``make scan-shift-top-compact``) with its case (``make scan-shift-top-compact-case``); the item ``scan:own_limit`` of the compact top's floorplan check, with its cases
   * - 52
     - Release 1.0's feed-point lattice (50 um a rail, origin at 4 and 14 um) gives the compact die 21 points a rail. It leaves the south-east corner about 46 um from its nearest VSS point, against the check's reach of 36 um, and its keep-out rule moves a VDD point to 12.6 um from a VSS point (12.4 um on the 240.192 um die as built), so two 16 um pads overlap. Neither the bump script nor sign-off looks for overlapping pads, so the hand-off map would carry a short.
     - serious
     - The lattice keeps the 50 um pitch a rail and is centred again on the compact die. A point moved for the keep-out goes to the nearest place clear of every other pad, and the bump script fails on two pads closer than a pad width plus their spacing. Release 1.0's map does not change.
     - the reach items of the compact top's floorplan check (``bumps:VDD:reach``, ``bumps:VSS:reach``); the bump script's overlap failure on release 1.0's lattice on the compact die (``make bump-map-case``)
   * - 53
     - The top's geometry rounds the die width up to the grid, so a height of 192.24 um gives 240.624 um and a ratio of 1.2517:1. The floorplan check holds the ratio to 0.1%, so ``outline:aspect`` fails at both outlines of the plan, which share that height.
     - serious
     - The die width is the grid width nearest 1.25 times the height, 240.192 um at 1.2494:1 (46,175 um^2). Released tops keep their rounding.
     - the item ``outline:aspect`` of the compact top's floorplan check, and its case with the width rounded up (``make minke_fde_compact-check-case``)

Checked and found sound in the same passes were the bank rotations over a CEF block and six data blocks, the guard-interval read alignment, the signs and conjugates of the update and the MMSE coefficient, the scale of the noise variance, the port budgets, SRAM hold, the 55/45 split at the lane boundary, the latency, the scan chain length and shift time, and the pin counts per edge. The figures are derived in the Minke-FDE plan.

In the review of release 1.1 the same pass found sound the enable of every SRAM access (lane reads and writes, reference reads, AXI reads and read-modify-writes), the registering of every SRAM output in the cycle after its read, the enable terms of release 1.0 in bank rotation, CEF blocks and the first block after reset, the drop of ``ce_in`` and the gate enable together in a reset, the SRAM clocks in scan shift, the lane's enable setup and read stage, the port budgets and the balancing to the lanes' register arrival, the power arithmetic and window, and the drop at window power.

In the review of release 1.2 the same pass found sound the lane reset registered at its pin with the top's lane branch one stage shorter, which keeps the edge at which the lanes leave reset, the 55/45 split at 800 ps, the crossing paths between ``clk`` and ``axi_clk``, the AXI ports, the lane SRAM read stages, the enables of the SRAM gates in both levels, the clock skew against 40 ps, scan shift, the power window and its reading as an upper bound, the drop at the higher clock, and the fast limits files against release 1.1's.

In the review of release 1.3 the same pass found sound the lane's spare area (about 34 um^2, 0.43 points), about 40 added clock sinks against 4,546 registers, the spares levels' limits files against release 1.2's, the spares' absence from the base chains (inserted after the stitch), the starting utilization read before the spares, the keep-out rows blocked to the legalizer, the SLVT share, the drop split, the channel widths, shift mode and reset with tied inputs, and equivalence and structure needing no sign-off entries. Minor points were fixed in the plan: the reach counts sign-off's placed cells without fill, decap and taps, the top's share was corrected, dont_touch does not stop the legalizer and must be cleared before a spare gate is reconnected, and CI reuses release 1.2's function results on the same RTL.

In the review of release 1.4 the same pass found sound REVISION at index 9 (the read multiplexer's default in release 1.3, answered with SLVERR there), the free bits [7:5] of STATUS, the set term taken from the accumulator's end of a complete block, since the estimator's later event pipes cannot tell a short block from a complete one, the windows of the new paths between the clocks, the spare pool near each site (``axi_clk`` flops only in the register file's clusters, ``clk`` flops east of the keep-out and in the west strip, a cluster in the passage above the north lanes), the locked limits, the count of eleven configurations and the time of CI. Routing capacity in the passage and the hold of the new scan links in shift mode were left to the build.

In the review of release 1.5 the same pass found sound one lane view for all four placements (the lane's parasitics and view do not depend on orientation, and the top's wiring to each copy is in both timings), one corner a session in the writer and in the flat script, the AXI ports' freedom from the reference offset, table interpolation within about 1 ps (load slopes of 3.27 to 3.35 ps/fF), and the released flows' own views folders. Minor points were fixed in the plan: clock reconvergence credit is no candidate on paths that end at an output delay against a clock port, the lane view that the top's shift sign-off reads is judged in ``shift``, and CI's part gets about two minutes.

In the review of release 1.6 the same pass found sound both candidate lane outlines, which lie exactly on 1.4:1 and on the grid and give a 192.24 um die, the utilization and area arithmetic, west strip widths of 28.5 to 30.7 um against about 27 um needed, and the north strip of 38.88 um. It also found sound the limits files, which equal release 1.1's but for the die area and pass the sign-off command's validation, with periods on ``clk`` and ``axi_clk`` in ``func`` and on every clock in ``shift``, the power frame at 888.9 ps, since the testbench patch leaves the workload's cycles and draws as they were, the power goals against an estimate of about 42.9 mW a lane and 198.6 mW for the block from release 1.3's frame, the lane grid's feed pitch at any lane origin, the SLVT share, the skew bar and the spare reach. Moderate and minor points were fixed in the plan. The view check takes the top's mean over every ``clk`` register of the block and its bounds over every sink, the lanes' SRAM clock pins included, so the lanes' band sets the bounds. The spares lane alone puts its top's midpoint at +2.0, +3.0 and +4.1 ps at SS, TT and FF, and the tops without spares miss as well (the gated top by +13.8 ps, the fast top by +7.8 ps), so the spare flops are not the whole cause. The goal is therefore stated on the check's own figures at every corner, with every top sink between the lanes' earliest and latest register arrivals. CI's part is budgeted from the spares items' measured times, within 20 minutes on CI's own eight cores, rather than at a flat two minutes. About 140 lane pins on M5 span about 47 um, about 0.3 um inside the half of a 96.768 um edge that the pin cluster rule requires, so the trials read it. The compact lane keeps no ECO rooms, since the ECO is in its RTL and the spare pool serves later fixes. The record of release 1.5 quotes the spares top's ``clk`` bounds as 335.5 and 506.9 ps about a mean of 382.9 ps, which gives +38.3 ps, while its table and the README give +44.4 ps, so those figures are read again before the late sinks are found by name.
