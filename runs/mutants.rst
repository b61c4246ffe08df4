Surviving mutants
=================

The sign-off's mutant analysis passed its bars at both levels, but left survivors: at the top (fourth and sixth whole runs) mutants 13 and 108, and at the lane (fourth whole run) mutants 11, 18, 99, 104, 105, 106, 107 and 110.

.. code-block:: text

   survivor 13 (all): rtl/fde_lane_update.sv:68: u_core_reset_leaves.reset_n_out[0] stuck at 0 in '!rst_n', in the logic of u_lane0.u_update.u_gate_8.enable
   survivor 108 (control): rtl/fde_lane.sv:78: '!rst_n' stuck at 0 in '(rx_valid_2 & rx_first_2) | !rst_n', in the logic of u_lane2.u_gate_cfg.enable
   survivor 105 (control): rtl/fde_lane.sv:258: u_equalizer.u_reciprocal.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of beat_valid

Diagnosis
---------

We read each mutant in the analysis' mutated netlist, not only in its one-line description. Mutant 13 does not remove a reset term: it forces the reset leaf to 0 inside the term, so that lane 0's gate of update stage 8 is open in every cycle. Mutant 108 keeps lane 2's copies of the step, the enables and the noise variance through a reset. Both only change registers that are loaded again before anything reads them: stage 8 is read only when a beat moves on from it, and the settings are taken at the ``rx_first`` of every block, which is the first beat that the top passes to a lane after a reset. The top's ``eq_data`` and ``eq_nvar`` registers load only on an output beat, so nothing behind a lane's gates reaches a port during a reset either. The analysis runs a flattened netlist with no internal names, so the bench can't look at those registers.

Of the lane's survivors, five hold a data stage's clock gate open, one opens stage 6's gate in reset only with a beat, and one (11) drops bit 12 from the zero test of the estimate, which changes the denominator from 2^24 to 2^24 + 1 for the one estimate 0x0000_1000 at a noise variance of 0, a difference that the normalizer's 16 bits drop. Mutant 105 was different: it keeps the beat valids of update stages 5 to 10 through a core reset, and the beats in flight then still write their estimates. The bench had treated every estimate write in flight at a reset as unknown and never judged those bins.

Fix
---

- The specification's Resets section now states that ``eq_data`` and ``eq_nvar`` do not change from the fourth edge of a core reset until the first output after it, and that an estimate write that takes place during a reset stores the beat's H', so each such bin holds its old estimate or H'.
- The testbench checks the ``eq_data`` and ``eq_nvar`` hold at the first edge of every core reset, not only the first one, and keeps both possible estimates for each bin in flight at a reset. The preamble run ends with a core reset at beat 120 of a tracking block and a 64-beat preamble, and fails if fewer than 32 of the bins in flight are judged in the next data block (48 are).
- The design review table gives the reasons for the nine that no port can show (rows 18 and 19) and the new check (row 20).

Each was shown rather than argued. RTL copies with both top mutants in every lane, in two forms, passed all nine bench runs; run in lock step with the frozen RTL and compared at every half cycle, they showed no difference in the nine runs and in six random runs of 200,000 cycles with random resets of both domains, short blocks, stray beats and register writes. The lane's seven showed none against the mutated netlist in the nine runs and in 20 random runs of 120,000 cycles with about 70 core and 50 AXI resets each. A copy whose ``eq_data`` register loads during reset, and five mutants that the analysis catches, differed in the same comparisons. These comparisons started from all-zero state, and random start states were not compared.

Figures after
-------------

===========================  ==================  ==================
Run                          Top (all, control)  Lane (all, control)
===========================  ==================  ==================
before                       29/30, 19/20        28/30, 14/20
after, ``--only mutants``    29/30, 19/20        28/30, 15/20
===========================  ==================  ==================

Mutant 105 is now caught by ``+test=preamble``, both on a hand-made RTL copy in the simulator and on the analysis' netlist. The new hold check catches a register file copy whose output register loads with the lanes' valid alone, which the earlier bench passed. The other survivors remain and are listed in the review table; the analysis passes its bars with them.

Release 1.4
-----------

The sign-off's mutant analysis of the patched RTL, on the metal testbench, runs in CI (``make metal-function``). Its draw catches 29 of 30 mutants and 20 of 20 control mutants. The one survivor is the fast copy's mutant of the lane reset register in a clock gate's enable (design review row 32), in RTL that the patch does not touch.

A second draw with another seed (``--seed 2``), run once outside CI, caught 27 of 30 and 16 of 20 control mutants. One survivor, control mutant 92, was a gap of the bench: the AXI slave's write data take ignored ``s_axi_wready``, and the bench's master never presented W while the slave was busy. The ``revision`` run now holds a second write's AW, W or both behind a write in progress, five pairs of them, and reads both registers back. The same draw then caught 92 (17 of 20 control mutants) and nothing else changed. The six that survive cannot show at a port under the specification:

=========  =================================================================  ==========================================================
Mutant     Change                                                             Why no port shows it
=========  =================================================================  ==========================================================
15, 19     a lane stage's clock-gate enable held on                           only data registers load again, and the next stages' gates hold that data back
26         the core-reset value of the block's ``INV_POW``                    every block loads its own at ``rx_first``, after the reset
100        the estimator's update pipe without its reset                      the specification lets an update in flight at a core reset take place or not
111        an extra read enable of an estimate bank                           no register takes that read's data
112        a reference read acknowledge kept through a core reset             the AXI side drops its request on the reset, within the 16-cycle minimum
=========  =================================================================  ==========================================================

These readings are by inspection of the RTL, not proofs.
