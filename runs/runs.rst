Runs
====

One row for each run that decided something. Figures are func mode at SS (setup) and FF
(hold), at 888.9 ps, and at 800 ps for the fast and spares levels. Placement figures use ideal clocks and estimated parasitics; every
figure that rests on the typical-only SRAM views is an estimate. Routed and sign-off
rows are sign-off's figures unless marked (flow), and their area is the standard cells'.
DRC counts the markers of the rules that sign-off judges; the 794 and 889 of the top's
first two runs all lay inside the lanes.

=========================================  =========  ========  ========  ========  ========  =====  ============  ==============================
Run                                        Stage      WNS (ps)  TNS (ps)  Hold(ps)  Overflow  DRC    Area (um^2)   Record
=========================================  =========  ========  ========  ========  ========  =====  ============  ==============================
fde_lane, EST_WIDTH 14                     placement  +24.5     0         n/a       0         n/a    7,936 (die)   fde_lane_placement.rst
fde_lane, EST_WIDTH 16                     placement  +18.1     0         n/a       n/a       n/a    8,398 (die)   fde_lane_placement.rst
fde_lane, ECO stages 250 ps in synthesis   placement  +18.0     0         n/a       n/a       n/a    8,067 (die)   fde_lane_routing.rst
fde_lane, after the clock tree             cts        -3.8      -13.7     +15.0     n/a       n/a    8,067 (die)   fde_lane_routing.rst
fde_lane, global route                     grt        -1.3      -3.9      +15.1     0         n/a    8,067 (die)   fde_lane_routing.rst
fde_lane, routed, extracted, sign-off      signoff    +10.9     0         +11.4     0         0      8,067 (die)   fde_lane_routing.rst
minke_fde, registers fenced, logic free    placement  -781.6    -35,437   n/a       n/a       n/a    52,656 (die)  minke_fde_placement.rst
minke_fde, logic by its loads              placement  -339.9    -54,770   n/a       n/a       n/a    52,656 (die)  minke_fde_placement.rst
minke_fde, setup repair before legalizing  placement  -170.1    -16,951   n/a       n/a       n/a    52,656 (die)  minke_fde_placement.rst
minke_fde, repair buffers leave fences     placement  +31.1     0         +5.5      655       n/a    52,656 (die)  minke_fde_placement.rst
minke_fde, lane views at EST_WIDTH 16      placement  +7.5      0         +5.7      164       n/a    n/a           minke_fde_placement.rst
minke_fde, routed, first sign-off          route      +34.4     0         +10.1     2         794    1,676.9       minke_fde_route.rst
minke_fde, denser grid, slew margin        route      +33.0     0         +12.7     10        889    1,607.9       minke_fde_route.rst
fde_lane, SRAM bar vias inside the bars    signoff    +14.3     0         +3.6      0         0      8,067 (die)   fde_lane_drc.rst
minke_fde, bump pads, M7 5.4 um (flow)     route      +23.1     0         +14.3     1         n/a    n/a           minke_fde_drop.rst
minke_fde, scan enable free in repair      signoff    +62.9     0         +14.1     0         0      1,587.3       minke_fde_drop.rst
fde_lane_eco, floor and clamp (608cacf)    signoff    +14.0     0         +12.0     0         0      2,771.3       fde_lane_eco.rst
clean make signoff 1, commit 673c311       signoff    +14.3     0         +3.6      0         0      2,756.1       signoff_clean.rst
clean make signoff 2, commit 73a4ecd       signoff    +14.3     0         +3.6      0         0      2,756.1       signoff_clean.rst
fde_lane_gated, outline searched           signoff    n/a       n/a       n/a       n/a       n/a    8,398 (die)   fde_lane_gated.rst
fde_lane_gated, frozen outline             signoff    +11.9     0         +7.1      0         0      2,784.0       fde_lane_gated.rst
fde_lane_gated, port hold margin           signoff    +17.0     0         +13.7     0         0      2,798.7       fde_lane_gated.rst
minke_fde_gated, on the margin's lane      signoff    +15.6     0         +13.5     0         0      1,633.4       fde_lane_gated.rst
clean make signoff 3, commit 7a9b3ef       signoff    +17.0     0         +13.7     0         0      2,798.7       signoff_clean.rst
fde_lane_gated, synthesis at high effort   signoff    +5.2      0         +7.8      0         0      2,713.6       fde_lane_gated.rst
fde_lane_gated, repair margins             signoff    +9.9      0         +9.4      0         0      2,750.0       fde_lane_gated.rst
minke_fde_gated, on the lane of run 5      signoff    +63.1     0         +13.2     0         0      1,611.4       fde_lane_gated.rst
fde_lane_fast, 800 ps from the floorplan   signoff    +37.3     0         +17.2     0         0      2,776.8       fde_lane_fast.rst
fde_lane_fast, no ECO synthesis margin     signoff    +28.8     0         +15.1     n/a       n/a    n/a           fde_lane_fast.rst
fde_lane_fast, Vt recovery                 signoff    +27.3     0         +16.9     0         0      2,775.7       fde_lane_fast.rst
minke_fde_fast, take-back on buffers       signoff    -2.0      -2.0      +14.7     0         0      1,630.2       fde_lane_fast.rst
minke_fde_fast, take-back on port logic    signoff    -17.8     -48.6     +12.6     n/a       n/a    n/a           fde_lane_fast.rst
minke_fde_fast, nibble products            signoff    +2.6      0         +14.3     0         0      1,694.4       fde_lane_fast.rst
minke_fde_fast, take-back hold aim 0 ps    signoff    +16.1     0         +14.3     0         0      1,690.4       fde_lane_fast.rst
clean make signoff 5, commit 3822c57       signoff    +27.3     0         +16.9     0         0      2,775.7       signoff_clean.rst
fde_lane_spares, placed cells alone        signoff    +27.1     0         +13.6     0         0      2,790.5       spares.rst
fde_lane_spares, macro pins counted        signoff    +29.5     0         +17.3     0         0      2,801.8       spares.rst
minke_fde_spares, placed cells (flow)      route      -49.8     n/a       +1.3      n/a       n/a    n/a           spares.rst
minke_fde_spares, channels counted (flow)  route      -5.3      n/a       +6.5      n/a       n/a    n/a           spares.rst
minke_fde_spares, register file fence      signoff    -20.0     -44.9     +2.2      0         0      1,824.4       spares.rst
minke_fde_spares, setup margin 25 ps       signoff    -3.8      -5.3      +6.2      n/a       n/a    n/a           spares.rst
minke_fde_spares, every reachable end      signoff    +22.6     0         +7.6      0         0      1,850.6       spares.rst
minke_fde_spares, flop buffers on parents  signoff    +5.9      0         +2.9      n/a       n/a    n/a           spares.rst
minke_fde_spares, flops on nearest leaf    signoff    +0.6      0         +13.3     0         n/a    n/a           spares.rst
minke_fde_spares, flop buffers on leaves   signoff    +7.3      0         +9.4      0         0      1,815.0       spares.rst
clean make signoff 6, commit 58178f6       signoff    +29.5     0         +17.3     0         0      2,801.8       signoff_clean.rst
minke_fde_metal, taps on wired nets        ECO        n/a       n/a       n/a       n/a       n/a    n/a           metal.rst
minke_fde_metal, change at data gates      signoff    n/a       n/a       n/a       n/a       n/a    1,815.0       metal.rst
minke_fde_metal, far clusters              signoff    -111.3    -123.5    -8.3      n/a       n/a    1,815.0       metal.rst
minke_fde_metal, from the edit points      signoff    +2.9      0         +7.6      n/a       0      1,815.0       metal.rst
minke_fde_metal, delay on the phase side   signoff    +7.3      0         +9.4      n/a       0      1,815.0       metal.rst
clean make signoff 7, commit 6c720a5       signoff    +7.3      0         +9.4      n/a       0      1,815.0       signoff_clean.rst
minke_fde_spares scratch, scan pad 12 ps   flat       +18.7     n/a       n/a       n/a       n/a    n/a           views.rst
clean make signoff 8, commit 92ef28d       signoff    +7.3      0         +9.4      n/a       0      1,815.0       signoff_clean.rst
clean make signoff 9, commit 268c96b       signoff    +7.3      0         +9.4      n/a       0      1,815.0       signoff_clean.rst
clean make signoff 10, commit 6834e62      signoff    +7.3      0         +9.4      n/a       0      1,815.0       signoff_clean.rst
compact lane trial A, 96.768 x 69.12 um    grt        +26.8     0         +19.9     0         n/a    4,627 (flow)  compact.rst
compact lane trial B, 99.792 x 71.28 um    grt        +26.5     0         +19.6     0         n/a    4,649 (flow)  compact.rst
compact top trial A (flow), wide channels  grt        +13.8     0         +15.1     0         n/a    46,175 (die)  compact.rst
compact top trials B and C, narrow chans.  placement  n/a       n/a       n/a       n/a       n/a    n/a           compact.rst
fde_lane_compact, record run               signoff    +35.9     0         +15.9     0         0      2,833.6       compact.rst
minke_fde_compact, scan output pad 10 ps   signoff    +43.2     0         +10.8     0         0      1,690.2       compact.rst
minke_fde_compact, pad 9.3 ps, record run  signoff    +37.3     0         +11.4     0         0      1,687.9       compact.rst
clean make signoff 11, commit 540f9f2      signoff    +37.3     0         +11.4     0         0      1,687.9       signoff_clean.rst
=========================================  =========  ========  ========  ========  ========  =====  ============  ==============================
