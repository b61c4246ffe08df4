Coverage gaps of the top
========================

The top's sign-off coverage reads 99.475% of lines (758 of 762) and 98.644% of branches (291 of 295), the same in the fourth and sixth whole runs. Every gap is in ``fde_axi_regs``:

.. code-block:: text

   lines: not rtl/fde_axi_regs.sv:216, rtl/fde_axi_regs.sv:217, rtl/fde_axi_regs.sv:465, rtl/fde_axi_regs.sv:466
   branches: not rtl/fde_axi_regs.sv:205 (else), rtl/fde_axi_regs.sv:216 (case), rtl/fde_axi_regs.sv:454 (else), rtl/fde_axi_regs.sv:465 (case)

We read the RTL and found none of them reachable, so no test was added and row 17 of the design review table gives the reason.

- Lines 216 and 217, and 465 and 466, are the ``default`` arms of the two reference-memory channel state machines, whose state registers only ever hold codes 0 to 2.
- The ``else`` arms at 205 and 454 need a channel to enter its request state while the acknowledge of the previous access is still high. The core drops that acknowledge one ``clk`` edge after the request falls, and the channel needs at least three more ``axi_clk`` edges to request again.

A probe in a random run, not committed, saw about 9,400 reference writes complete without either ``else`` arm being taken. The gaps are not excluded from the figures, which pass the bars as they are.
