.. ============================================================================
.. index.rst : table of flow runs
.. ============================================================================

============
Flow runs
============

1. Table
========

Every run that reached a stage is listed in the following table. Timing is
setup at the SS corner with 5% OCV and 27 ps uncertainty, from the flow's SDC
on the placed database with estimated parasitics. Overflow and DRC counts
start at global routing; the DRC count is the detailed router's last count.

=====  ========  =========  =================  ========  ==========  ======  ========  =====  ==========
Run    Level     Stage      RTL / flow         WNS (ps)  TNS (ps)    Hold    Overflow  DRC    Area (um2)
=====  ========  =========  =================  ========  ==========  ======  ========  =====  ==========
R01    spg_lane  placement  4 taps, 5691ee4    -97.2     -6,757.9    -       -         -      6,699
R02    spg_lane  placement  3 taps, e4ee7bb    -6.2      -39.5       -       -         -      5,641
R03    spg_top   global     c7d7226            diverged  -           -       -         -      -
R04    spg_top   placement  0fdb7d9            -541.7    -27,391     -       -         -      3,783
R05    spg_top   placement  e742536            -453.4    -14,880.5   -       -         -      -
R06    spg_lane  GDS        0fdb7d9            +7.7      0           +9.2    0         0      5,882
R07    spg_top   global     e742536            -622.5    -634,182    -       -         -      -
R08    spg_top   placement  f5396de            -1.0      -1.0        -       -         -      3,941
R09    spg_lane  GDS        f5396de            +13.0     0           +5.4    0         0      5,873
R10    spg_top   global     b138222            -653.6    -1,248,624  -344.6  0         -      -
R11    spg_lane  GDS        86986d6, clone     +13.0     0           +5.4    0         0      5,873
R12    spg_top   routed     086477e            -314.9    -338,602    -10.8   0         0      -
R13    spg_top   GDS        48e36ab            -565.7    -547,164    -115.2  0         0      4,352
R14    spg_top   tree       3a3dc77, band      -514.6    -10,394.7   +3.9    -         -      -
R15    spg_top   tree       9de6436, clone     -40.9     -           -99.0   -         -      -
R16    spg_top   tree       95f230a, tree      -404.3    -5,978.6    -5.0    -         -      -
R17    spg_top   global     5b9b319, tree      -354.2    -4,829.7    -2.7    48        -      -
R18    spg_top   detailed   820afca, clone     -62.8     -249.1      +12.0   0         4      -
R19    spg_top   GDS        2a4c7d2, clone     -662.7    -251,001.6  -295.3  0         4      5,179
R20    spg_top   GDS        ef7ccb0, clone     -476.5    -300,187.6  -143.9  0         0      5,332
R21    spg_top   GDS        ad93025, clone     -409.9    -54,700     -308.8  0         0      5,241
R22    spg_top   GDS        d8bf79b, clone     -571.8    -76,310     -129.2  0         0      5,331
R23    spg_top   GDS        0e84a8d, clean     -571.8    -76,310     -129.2  0         0      5,331
R24    spg_top   global     d197234, probe     -         -           -       -         -      -
R25    spg_top   global     d197234, probe     -         -           -       -         -      -
R26    spg_lane  GDS        a916c33, work      -1.0      -1.0        +5.7    0         0      5,847
R26    spg_top   detailed   af5f4ad, work      -41.3     -289.8      +12.0   0         -      -
R27    spg_lane  GDS        af5f4ad, clean     -0.4      -0.4        +5.1    0         0      5,854
R27    spg_top   GDS        af5f4ad, clean     -660.4    -114,766    -81.2   0         0      5,070
R28    spg_lane  GDS        70fa44a, clean     +15.7     0           +4.7    0         0      5,857
R28    spg_top   GDS        70fa44a, clean     -641.8    -63,000     -86.1   0         0      5,066
R29    spg_top   route ECO  75ec638, R28       +20.0     0           -81.6   -         139    -
R30    spg_top   global     probe, R28         -         -           -       0         -      -
R31    spg_top   global     28e172d, R28       -         -           -       0         -      -
R32    spg_top   GDS        3b25d80, R28       -521.7    -56,775.8   -29.0   0         0      5,061
R33    spg_lane  detailed   c90550a, clean     -         -           -       0         7      -
R34    spg_top   global     probe, R32         -457.8    -           -       0         -      -
R35    spg_top   global     probe, R32         -217.2    -5,565.1    -       0         -      -
R36    spg_top   tree       probe, R32         -         -           -       -         -      -
R37    spg_top   global     probe, R32         -123.6    -10,334.0   -       0         -      -
R38    spg_top   detailed   5bfe0c4, R32       -36.0     -2,374.8    -       0         813    -
R39    spg_top   GDS        3cc4207, R32       -75.1     -5,794      -25.3   0         0      5,086
R40    spg_lane  GDS        71b2374, clean     +26.5     0           +6.3    0         0      5,889
R40    spg_top   GDS        71b2374, clean     -110.5    -24,083     -19.1   0         0      5,091
R41    spg_top   detailed   8e4fd9d, R40       -18.2     -862.1      -2.6    -         320    -
R42    spg_top   GDS        9ac505c, R41       -32.2     -947        +3.1    -         0      5,155
=====  ========  =========  =================  ========  ==========  ======  ========  =====  ==========

R24 and R25 are tree steps of the revised clock plan on R23's placement,
judged by a global route in a session of their own (no figures but the
trunk's, in ``r26_clock_plan.rst``). R26 is the working build of the lane
and the top on the revised plan; the lane's figures are its sign-off run's
(setup and hold at their worst corner) and the top's the tree step's
estimate, and the top was stopped in detailed route. R27 is one make
signoff call in a fresh clean clone at af5f4ad; the lane's figures are its
sign-off run's, and the top's are flat timing with SPEF on the top and each
lane (function setup at SS, TNS, and the worst hold over SS, TT and FF), as
for R19 and R20; the top's own sign-off run did not finish in the session.
R28 is the release run of version 1.0, one make signoff in a fresh clean
clone at 70fa44a whose lane stages were built at 89939bb with the same
inputs; both levels' figures are their sign-off runs' (setup at the worst
corner for the lane, function setup at SS with the sum of its misses, which
sign-off gives to the ns, and the worst hold for the top).
R29 to R32 ran on R28's placement in copies of its build
(``r29_route_eco.rst``). R29 is the route ECO on R28's routed top; its
timing is the stage's own estimate after repair (function setup at SS and
the worst hold), and its DRC count the router's count when it was stopped
after 24 passes. R30 and R31 are tree steps judged at the final global
route (trunk delay only). R32 is R31's tree routed with the tree step's
trunk guides kept; its timing is flat timing (function setup at SS, TNS,
and the worst hold over SS, TT and FF) and its area the routed top's cell
area. R33 is a make signoff in a clean clone at c90550a, stopped in
the lane's detailed route. R34 to R39 ran on R32's synthesis, floorplan and
lane views in copies of its build (``r33_column_keep.rst``); their timing
is the flow's SDC at SS with global-route parasitics. R36's tree step was
stopped in its global route, and R37's and R38's detailed routes were
stopped, R38's after nine passes. R39 was routed and finished to GDS; its
timing is sign-off's slack check with ``--only`` (function setup at SS
with the sum of its misses, and the worst hold), its area the routed top's
cell area, and its global route had -124.1 ps and a TNS of -1,551.9 ps.
R40 is one make signoff in a fresh clean clone at 71b2374, whose lane
stages were built at f769f69 with the same inputs (``r40_release.rst``).
The lane's figures are its sign-off run's (setup at the worst corner and
mode, hold at the worst). The top's are its sign-off run's timing reports,
read before the run had ended (function setup at SS with the sum of its
misses, and the worst hold of both modes), and its area the routed top's
cell area; the top's sign-off run was run again on the same build and gave
the same timing. R41 is the route ECO on a copy of R40's build
(``r41_route_eco.rst``); its timing is the repair sessions' estimate on
extracted parasitics with the flow's SDCs (function setup at SS, TNS of all
groups, and the worst hold), and its DRC count the router's count after its
second pass, before it stopped on a pin without access point. R42 is
R41's repaired top routed again by the route session of 9ac505c, finished
and signed off in the same copy of R40's build (``r42_route_eco.rst``); its
timing is the top's sign-off run (function setup at SS with the sum of its
misses, and the worst hold of both modes), and its area the routed top's
cell area.
R23 is one make signoff call in a fresh clean clone at 0e84a8d, which rebuilt
both levels to GDS and ran every sign-off step in 202 minutes. Its top is
R22's layout again, with the same figures. Hold is not judged before the clock tree. R14 to R16 stopped in or after
the tree step, and their figures are the flow's estimate there: R14's after
hold repair, R15's setup after setup repair and its hold before the hold
repair that ran out of buffers, R16's after its function-mode hold repair
(its shift hold step then ran out of buffers). R17's and R18's are after
their tree step's last legalization; R17's overflow is at global route with
the earlier reserve, and with the reserve of 820afca its tree routed
globally without overflow. R18's detailed route was stopped with 4
violations after 45 iterations, and its timing is the tree step's. R19's timing is flat
timing with SPEF on the top and each lane (function setup at SS, TNS, and
the worst hold over SS, TT and FF), and so is R20's. Its DRC count is the count that the
router reports after the route ECO, which are the first pass's markers at
the moved cell's old place. R21's and R22's timing is sign-off's slack
check (function setup at SS with the sum of its misses, and the worst hold
over SS, TT and FF), and R21's route ECO, whose detailed route was stopped,
is not in the table. R06's, R09's and R11's timing is
sign-off's, with extracted parasitics: the worst setup of both modes at SS
and the worst hold of both modes at FF. R12's is the flow's SDC with
extracted parasitics over both corners, read before its repair stage was
stopped. R13's is flat timing of the function mode at SS with SPEF on the
top and each lane (setup, TNS and hold); sign-off's shift setup was
-1,541.5 ps. Its DRC count is the router's final count, and the
sign-off deck passed. R01 and R02 ran with the flow
scripts that c7d7226 committed, before their comments were edited.

2. Records
==========

The records of the runs that decided something are ``r01_lane_taps.rst``
(R01 and R02), ``r03_top_divergence.rst``, ``r04_top_placed.rst``, ``r05_top_timing.rst``,
``r06_lane_routed.rst``, ``r07_top_fences.rst``, ``r08_top_placed.rst`` and
``r09_lane_rank.rst``, ``r10_top_tree.rst``, ``r12_top_routed.rst``
(R11 to R13), ``r14_top_dac_register.rst`` (R14 to R16) and
``r17_top_tree.rst`` (R17 and R18), ``r19_top_routed.rst``,
``r20_top_routed.rst``, ``r21_top_reset_eco.rst``,
``r22_top_trunk.rst``, ``r23_power.rst`` (the power figures of R22 and
R23), ``r26_clock_plan.rst`` (R24 to R27), ``r28_release.rst`` and
``r29_route_eco.rst`` (R29 to R32), ``r33_column_keep.rst`` (R33 to
R39) and ``r40_release.rst``. R07's figures are from
before legalization, with fence scripts that were not kept. The
area of a top run is its own standard-cell area.
