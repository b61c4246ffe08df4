Timing margins after the closure
================================

The earlier sign-off margins were thin: the lane's third whole run read +10.9 ps of setup at SS and +11.4 ps of hold at FF. After every change of this closure (the lane's SRAM bar vias, the top's grid and bump map, the scan enable's repair), both levels stay non-negative in every mode at every corner. Figures are from the lane's fourth whole run (commit 1cbb531) and the top's sixth (commit 6afd532), and flat timing from ``make flat-timing`` on both.

==============  ======  ==========  ==========  ==========  ==========
Level           Mode    Setup SS    Setup FF    Hold SS     Hold FF
==============  ======  ==========  ==========  ==========  ==========
``fde_lane``    func    +14.3       +171.2      +16.1       +3.6
``fde_lane``    shift   +4114.3     +4271.2     +16.1       +3.6
``minke_fde``   func    +62.9       +238.6      +32.8       +14.1
``minke_fde``   shift   +5276.3     +5625.3     +32.8       +14.1
flat            func    +14.9       +239.6      +31.9       +13.3
flat            shift   +5275.7     +5625.0     +31.9       +13.3
==============  ======  ==========  ==========  ==========  ==========

All figures are in ps. The lane's worst setup path runs from ``rst_n`` to the enable of ``u_update.u_gate_5``, within the port budget, and its worst hold from ``ref_data[26]`` to ``ref_4[26]``, an input port path counted with no delay outside the lane. The flow's hold repair left it at +3.5 ps, because it gives up hold where setup would pay (RSZ-9487 in the global route's log). In flat timing, where the top's register and wire drive that pin, the worst hold is +13.3 ps, and the lane's own registers keep at least +12.5 ps.

ECO stages
----------

The plan keeps the stage that feeds the reciprocal and the output stage of cycle 20 at 150 ps or more of placed slack, so that the ECO can add logic there. The lane's flow repairs them with 180 ps more setup uncertainty (``LANE_ECO_SETUP_MARGIN``), and ``make fde_lane-report`` and ``fde_lane-report-final`` read, at SS in ``func``:

=========================================================  =========  =======
Stage                                                       Placed     Routed
=========================================================  =========  =======
reciprocal input, ``u_equalizer.u_reciprocal.*_13``         +251.6     +236.1
output, ``u_equalizer.scaled_*_20``                         +237.7     +307.1
=========================================================  =========  =======

The placed figures use ideal clocks and placement parasitics, the routed ones the tree and the flow's extraction. The ECO fences beside them hold 0.294 and 0.302 of their free area against the lane's 0.428.
