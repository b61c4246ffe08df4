Clock insertion and skew across the levels
==========================================

Each level's sign-off holds its own port registers within 5% of the period of their mean clock arrival, but neither holds the top's registers at the lane pins to the lanes' mean, from which both shares of the port budgets count. We added ``make clock-skew`` (``scripts/clock_skew.tcl``), which loads both levels' final netlists and extracted parasitics from their whole sign-off runs, as the flat timing does, and reports for each clock at SS and FF the insertion delay to every register of the top and of each lane copy, and the offset of every top register at a lane pin from the mean of that lane's boundary registers. The allowance is 44.4 ps, 5% of the period, derived in the Minke-FDE plan, section Clock skew between the levels. ``make signoff`` runs it, and ``make clock-skew-case`` shows it failing when a 300 ps delay is put on ``u_lane2``'s clock root buffer (every ``u_lane2`` skew line fails, at -260 to -306 ps).

Figures
-------

From ``make clock-skew`` on the lane's fourth and the top's sixth whole runs (commits 1cbb531 and 6afd532):

==============================================  ===================  ===================
Item                                            SS                   FF
==============================================  ===================  ===================
Insertion, top ``clk`` (min / mean / max)       366.8 / 372.1 / 383.1  186.6 / 197.3 / 212.2
Insertion, lane copies ``clk``, mean            366.7 to 367.9       196.2 to 197.5
Insertion, top ``axi_clk``, mean                372.4                209.2
Lane boundary registers, mean                   365.3 to 366.5       195.6 to 196.9
Top registers driving lane inputs, offset       +1.6 to +17.8        -5.9 to +16.3
Top registers capturing lane outputs, offset    +0.4 to +6.7         -10.2 to -3.2
Verdict against 44.4 ps                         PASS                 PASS
==============================================  ===================  ===================

All figures are in ps. The top's tree is balanced to the lanes' internal arrival, not to their clock pins, and its registers at the lane pins lie within 18 ps of each lane's boundary mean.

An earlier pair, the top of the previous session built on the previous lane views against the lane rebuilt in this one, put those registers 33 to 52 ps after the lanes' mean at SS. That came from a scratch script with the same definition, not from the committed one, and it shows why the top must be rebuilt whenever the lane's views change.

Not checked: hold across the boundary at FF rests on the flops' clock-to-output for a little over half of the window (see the plan), and on flat timing for the rest, which reads +13.3 ps of hold at FF.
