.. ============================================================================
.. integration.rst : integration datasheet of the lane and the top
.. ============================================================================

==============================
Ditsor-SPG integration notes
==============================

1. Levels and views
===================

1.1 Levels
----------

``spg_lane`` is hardened once and placed eight times in ``spg_top``, as
``u_lane0`` to ``u_lane7``. The top reads the routed lane through its views
in ``build/flow/spg_lane/views_routed``: a LEF abstract, one Liberty file a
corner and a port stub for synthesis. The flow, the top's sign-off and the
Makefile all take ``views_routed`` by default (``LANE_VIEW_DIR``,
``lane_view``). Only the short checks in CI read the placed lane's views in
``views``, so that CI need not route the lane.

The routed views are written from the lane's final database with its
extracted parasitics and propagated clocks. Each Liberty file is written in
a session with only its corner loaded, because with several corners loaded
the fast view takes the slow corner's clock-to-output and hides hold misses
at the top. The views are written from an SDC without a driving cell on the
inputs, since the timing model would otherwise count the driver into every
arc, and with a source latency of 0 on every clock, since the top applies its
own to each lane_clk. The Liberty views hold no power groups, so the top's
power takes each lane's figure from the lane's own sign-off run.

The lane routes on M1 to M5 and has its supply pins on M5. The top joins
them from M6 and routes on M1 to M7. The top's GDS step merges the lane's
GDS into its own.

The top's sign-off design lists the lane's RTL, so the top's bench exercises
all eight instances. The flow's synthesis of the top reads the port stub
instead, because yosys-slang keeps the generate variables of a blackboxed
module as parameters, which the Liberty cell then lacks. The top
instantiates ``spg_lane`` with no parameter override.

1.2 Status in R28
-----------------

R28 is one ``make signoff`` call in a fresh clean clone, the last full build.
The lane's stages ran at commit 89939bb. The call was then restarted at
commit 70fa44a before any top stage, and it reused the lane's stages by their
content stamps, since the two commits share every lane input. The top's
detailed route reached 0 violations in 44.7 minutes, after a tree step of
15.4 minutes and a global route of 8.0 minutes without overflow.

The lane is signed off. Its first sign-off run failed only because the
pending row ``spg_lane:slack`` no longer covered a failure, and its run after
that row was removed passed all 26 checks that apply (SIGNOFF PASS). The top
is not signed off. Its sign-off run repeated on the same layout with the
pending file brought up to date ended SIGNOFF OPEN, with 25 checks passed
and ir, slack and electrical open. The checks are summarized in the
following table.

=============  ====================================  ==================================================
Check          ``spg_lane``                          ``spg_top``
=============  ====================================  ==================================================
setup, func    met, +15.7 ps at SS                   -641.8 / -234.3 / -90.9 ps at SS / TT / FF, from
               (``u_pattern.ring[68]``)              ``g_memory[6].u_pattern_ctrl.arm_hold[0]`` into
                                                     an address register of the same controller
                                                     (1,015 of 15,869 endpoints at SS)
hold, func     met, +10.0 ps at FF                   -4.3 / -54.4 / -86.1 ps at SS / TT / FF, from
                                                     ``g_column[3].access_word[0]`` into
                                                     ``g_memory[7].u_pattern_ctrl.pending_word[0]``
                                                     (83 endpoints at FF)
shift          met, hold +4.7 ps at FF               setup -290.1 ps at SS (``scan_en`` to
                                                     ``u_lane0/scan_en``), hold as in function,
                                                     output hold -11.4 ps at FF (``scan_out[185]``)
electrical     met                                   632 / 320 / 241 pins over the 320 ps slew limit
                                                     at SS / TT / FF, 9 to 10 over the capacitance
                                                     limit (worst 64.5 fF against 46.08 fF)
clocks         met                                   met, 37 of 38 items (the one failure was the
                                                     pending row ``spg_top:clocks``, which covered
                                                     nothing and has since been removed)
constrained    met                                   met
IR drop        met, VSS 0.30%                        VSS 1.67% at a trunk repeater, VDD 0.77%
=============  ====================================  ==================================================

The figures of R28 (commit 70fa44a) come from its sign-off logs,
``build/final/signoff_spg_lane_rerun.log`` and
``build/final/signoff_spg_top.log``, and from the lane's
``build/signoff/spg_lane/report.json``. At R28 the open items of the top
were the pending rows ``spg_top:slack``, ``spg_top:electrical``,
``spg_top:ir``, ``core_clk_trunk``, ``crossing_flat`` and ``flat_shift``.
R32, a later top on R28's placement, passes sign-off's ir check, and
``spg_top:ir`` has left ``signoff/pending`` (``runs/r29_route_eco.rst``).

2. Sizes
========

2.1 Lane sizing parameter
-------------------------

``FIR_TAPS`` was chosen from the first synthesis of the lane (records of R01
and R02). The counts in the following table come from the flow's synthesis
at the slow corner, with LVT, RVT and SLVT cells allowed, before scan
replacement.

========  =======  =====  ===========
FIR_TAPS  Cells    Flops  Area (um2)
========  =======  =====  ===========
3         39,908   5,503  5,270
4         46,031   6,195  6,099
5         49,959   6,407  6,590
========  =======  =====  ===========

A tap costs about 6,000 cells. ``FIR_TAPS`` is 3, which gives the planned
lane of about 40,000 synthesized cells and about 41,300 routed
(specification, section 2.7). R28's lane has 39,402 synthesized cells,
41,040 routed and 5,502 flops. The size comes from the 32 sample slices.
Each carries about 140 pipeline flops (index and fraction, the selected
symbols, two partial sums a FIR output, the interpolator terms and the
code), so the lane holds 5,500 flops. Each slice also holds its position
adder, the FIR sums and the interpolator's 4 x 10 multiplier. No function is
cut and nothing is added to reach a size.

2.2 Top
-------

In R28 the top has 6,976 flops. 5,440 are its own logic, 2,112 of them the
mirrors of the lanes' registers in ``spg_regs``, which answer APB reads, and
1,536 are the DAC output registers, 192 a lane. The plan puts the top's own
logic, mirrors and DAC output registers included, at about 28,000 cells, and
the whole block at about 360,000 placed cells. R28's routed top has 33,523
cells and 5,066.4 um2 of cell area without the macros.

``flow/spg_top/size.tcl`` derives the floorplan from the synthesized netlist
and the lane's abstract. Each lane's DAC output register, with the inverters
behind it, is traced back from its ``dac_code`` ports and goes to the south
band under that lane. Any other cell is given to a column when its fan-in
cone reaches only that column's registers, lane pins or SRAM inputs, and to
the spine otherwise. The band is as deep as the busiest lane's DAC cells,
one port buffer a bit and one clock buffer for nine flops need at 53%. The
results of R28's size step are listed in the following table.

==============================  =================================
Item                            Value
==============================  =================================
cell area outside the DAC band  3,660 um2
cell area, each column          349 to 350 um2
cell area, spine                2,262 um2
column width                    25.92 um
column north rows               15.66 um deep
spine width                     32.832 um
plain channels                  4.32 um
south DAC band                  ten rows (2.70 um), 50.8% planned
north band                      two rows (0.54 um)
die                             759.456 x 155.790 um
outline                         4.87:1
==============================  =================================

The spine is wider than the plan's 18 um because the lane register mirrors
and their read multiplexer are spine logic. The outline is short of 5:1
because the south band, the lanes' 2 um halo, the routing strip above the
lanes and the north band add height, while the width is set by the lanes,
columns and spine.

3. Lane port budgets
====================

All lane budgets count from the lane's mean clock arrival, as the top's are
counted. The top's register tree is centred on the lanes' core_clk sinks
(specification, section 8.2), so the feed and collect registers sit within
about 40 ps of the interface rank. The budgets keep no margin for that
offset, and flat timing of the top with its lanes checks the boundary. The
budgets are listed in the following table.

===========================  =========  ========  ========  ==================================================
Ports                        Clock      Min (ps)  Max (ps)  Derivation
===========================  =========  ========  ========  ==================================================
``rst_n cfg_* ctl_* mod_*``  core_clk   0         200       feed register clock-to-output 109 ps and 90 ps of
                                                            top buffers and wire
``pm_rdata pm_rvalid``       core_clk   0         350       SRAM access 218 ps with its 10% derate, and 110 ps
                                                            of wire from the column
``pm_credit sts_*``          core_clk   0         200       90 ps of top wire, the collect register's setup and
                                                            the rank's offset from the collect registers
``dac_code``                 lane_clk   -25       400       the top's 355 ps and -40 ps, and 45 ps for the top's
                                                            port buffer and wire
``scan_*``                   scan_clk   0         4,000     tester at 100 MHz, in shift only
===========================  =========  ========  ========  ==================================================

The lane keeps 444 - 27 - 200 = 217 ps from its north pins to the falling-edge
rank, and the same for the rank's clock-to-output and wire back to its pins.
The DAC budget was derived while the lane's DAC register drove the top's
ports. The lane's ``dac_code`` now ends at the top's DAC output register of
that lane, beside the south pins and on the same lane_clk, and the lane keeps
the budget of the table. The top's 355 ps applies to that register and
counts from its mean clock arrival, about 95 ps after the lane_clk port
(specification, section 8.1). In R28 the top's DAC output registers were
clocked 81.8 to 94.1 ps after their lane_clk port at SS.

R28's lane met every output budget at SS, TT and FF. The worst output setup
was +75.9 ps at SS (``sts_ready``) and the worst output hold +25.0 ps at FF
(``dac_code[154]``).

4. Outline and pins
===================

4.1 Outlines
------------

Both levels are rectangles with their origin at the lower left. The outlines
of R28's routed databases are listed in the following table.

====================  ==================================  ==================================
Item                  ``spg_lane``                        ``spg_top``
====================  ==================================  ==================================
die                   76.452 x 144.287 um                 759.456 x 155.790 um
die area              11,031.0 um2                        118,315.7 um2
die-area goal         11,250 um2                          120,500 um2
core                  (0.540, 0.540) to (75.870,          (1.080, 1.080) to (758.376,
                      143.640)                            154.710)
core area             10,779.7 um2                        116,343.4 um2
standard-cell rows    530, 10,779.7 um2                   2,318, 8,203.6 um2
utilization, routed   54.3%                               61.8% of the rows
signal layers         M2 to M5                            M2 to M7
supply pins           M5                                  M7
====================  ==================================  ==================================

The die and core come from each level's ``6_final.def`` and, for the top, the
size step's ``floorplan.mk``. The area goals are those of the two limits
files. Utilization is from ``scripts/utilization.tcl`` on the routed
databases.

4.2 Lane pins
-------------

Every signal pin of the lane is a 0.024 x 0.084 um M5 rectangle on the north
or south edge, with nothing on the east and west edges. The pins are grouped
as in the following table, with positions from the lane's west edge.

=========================================  =====  =====  =================  =======================================
Ports                                      Side   Layer  x (um)             Placement rule
=========================================  =====  =====  =================  =======================================
``core_clk``                               north  M5     37.260             centre of the edge, within 1 um
``rst_n cfg_* ctl_* mod_*``                north  M5     10.476 to 29.100   free along the edge
``pm_rdata pm_rvalid``                     north  M5     0.780 to 14.700    free along the edge
``pm_credit sts_*``                        north  M5     19.692 to 20.172   free along the edge
``scan_en scan_mode scan_in[19:0]``        north  M5     62.700 to 75.660   free along the edge
``scan_out[19:0]``                         north  M5     6.444 to 11.532    free along the edge
``lane_clk``                               south  M5     37.068             centre slice of 33
``dac_code[191:0]``                        south  M5     1.356 to 74.700    sample i in slice i west of the centre
                                                                            (i < 16), i + 1 east of it, in order
``VDD VSS``                                -      M5     full height        14 straps each, 0.12 um wide
=========================================  =====  =====  =================  =======================================

4.3 Top pins
------------

The top's signal pins are M5 rectangles on the north and south edges. The
chain ports of each lane and the DAC pins of each lane sit above and below
that lane, and the top's other ports sit over the spine, as listed in the
following table.

=============================================  =====  =====  ==================  ===========================
Ports                                          Side   Layer  x (um)              Place
=============================================  =====  =====  ==================  ===========================
``core_clk``                                   north  M5     380.652             spine centre
``apb_clk``                                    north  M5     388.812             over the spine
``core_rst_n apb_* trig_in``                   north  M5     377.580 to 396.108  over the spine
``mark_out stat_out scan_en scan_mode``        north  M5     377.004 to 395.532  over the spine
``scan_in scan_out`` 160 to 177                north  M5     377.100 to 395.436  over the spine
``scan_in scan_out`` 20L to 20L + 19, 178 + L  north  M5     within lane L       over lane L
``dac_codeL[191:0]``                           south  M5     within lane L       under lane L, in its slices
``lane_clkL``                                  south  M5     listed below        lane L's centre slice
``VDD VSS``                                    -      M7     full height         140 and 141 straps
=============================================  =====  =====  ==================  ===========================

The M7 supply straps are 0.288 um wide. The lane_clk pins of R28 are at
x = 38.412, 140.748, 221.580, 323.916, 433.260, 535.596, 616.428 and
718.764 um. The top places its pins at the
floorplan already, because without them its first global placement diverges
in the narrow row areas.

4.4 Placements
--------------

The lanes stand upright and unmirrored on the DAC band, in DAC-slice order
from west to east, and every macro is fixed. The placements of R28 are
listed in the following table, as the lower-left corner of each instance.

=====================================  ================  =========  =========  ======
Instance                               Master            x (um)     y (um)     Orient
=====================================  ================  =========  =========  ======
``u_lane0``                            spg_lane          1.296      5.940      R0
``u_lane1``                            spg_lane          103.680    5.940      R0
``u_lane2``                            spg_lane          184.464    5.940      R0
``u_lane3``                            spg_lane          286.848    5.940      R0
``u_lane4``                            spg_lane          396.144    5.940      R0
``u_lane5``                            spg_lane          498.528    5.940      R0
``u_lane6``                            spg_lane          579.312    5.940      R0
``u_lane7``                            spg_lane          681.696    5.940      R0
``g_memory[0].u_pattern_ram.u_ram``    fakeram_256x64    84.672     5.952      R0
``g_memory[1].u_pattern_ram.u_ram``    fakeram_256x64    84.672     50.112     R0
``g_memory[2].u_pattern_ram.u_ram``    fakeram_256x64    267.840    5.952      R0
``g_memory[3].u_pattern_ram.u_ram``    fakeram_256x64    267.840    50.112     R0
``u_jitter_ram.u_ram``                 fakeram7_256x32   370.224    5.952      R0
``g_memory[4].u_pattern_ram.u_ram``    fakeram_256x64    479.520    5.952      R0
``g_memory[5].u_pattern_ram.u_ram``    fakeram_256x64    479.520    50.112     R0
``g_memory[6].u_pattern_ram.u_ram``    fakeram_256x64    662.688    5.952      R0
``g_memory[7].u_pattern_ram.u_ram``    fakeram_256x64    662.688    50.112     R0
=====================================  ================  =========  =========  ======

The column blocks start at x = 77.760, 260.928, 472.608 and 655.776 um,
each 25.920 um wide, the plain channels at 180.144 and 574.992 um, and the
spine at 363.312 um, 32.832 um wide. Every lane and SRAM keeps a 2 um
keep-out from the top's rows.

5. Power
========

Both levels have one supply, VDD with VSS, at 0.7 V at TT (0.63 V at SS and
0.77 V at FF). The grids are listed in the following table.

=========  =====  ======================================  ====================================
Level      Layer  Straps                                  Role
=========  =====  ======================================  ====================================
spg_lane   M1 M2  0.018 um rails on every row             cell rails
spg_lane   M5     0.12 um, pairs every 5.4 um, vertical   top straps and the lane's supply pins
spg_top    M1 M2  0.018 um rails on every row             cell rails
spg_top    M5     0.12 um, pairs every 5.4 um             over the top's rows
spg_top    M5     0.12 um, every 2.16 um                  over each SRAM, joined to its M4 bars
spg_top    M6     0.288 um, pairs every 5.4 um,           across lanes and SRAMs, joined to the
                  horizontal                              lanes' M5 pins
spg_top    M7     0.288 um, pairs every 5.4 um, vertical  top straps and the block's supply pins
=========  =====  ======================================  ====================================

The lanes' grid has a 2 um halo. The DAC band's rows end below that halo,
so the first M6 pair of the top's grid lies over the band and its M5 straps
reach M6 under every lane. M7 is at the M6 pitch of 5.4 um rather than twice
that, because each lane draws its power through the M6 straps above it. The
band rows end within 0.6 um of a whole M5 pair, because pdngen leaves out a
strap with no row below it (specification, section 7.3).

The static IR drop of 2% a rail is split into 1% in the lane and 1% at the
top (specification, section 8.4). The figures of R28 (commit 70fa44a) are
listed in the following table, against 1% of 0.7 V.

=========  =====  ======  =======  ========================  =============================================
Level      Net    Drop    mV       Power                     Run and source
=========  =====  ======  =======  ========================  =============================================
spg_lane   VDD    0.24%   1.68     16.86 mW                  R28, lane sign-off ``report.json``
spg_lane   VSS    0.30%   2.08     16.86 mW                  R28, lane sign-off ``report.json``
spg_top    VDD    0.77%   5.42     lanes at 16.86 mW each    R28, repeated top sign-off run
spg_top    VSS    1.67%   11.67    lanes at 16.86 mW each    R28, repeated top sign-off run
=========  =====  ======  =======  ========================  =============================================

The lane's 16.86 mW is at TT on the workload test, in functional mode. The
top's VSS drop misses its 1% at ``core_clk_trunk_pair6_repeater1`` (580.23,
154.44), a BUFx24 trunk repeater in the top row over the lanes, where only
the north band has rows. The worst VDD drop is at the tree buffer
``clkbuf_3_5_0_core_clk_trunk_tap3_out``. The repeater stood 4.3 um of rail
from the nearest VSS stub, since the lane's halo leaves out the stub at a
lane's west edge. With the band's trunk buffers on both rails' stubs, R32
drops 0.75% on VDD and 0.80% on VSS.

The top's run inside ``make signoff`` read the lane's power while the
lane's own run was being repeated in its folder, and counted each lane at
0 W (67.7 mW in all, ``build/signoff/spg_top/power/instances.tsv``). The
repeated top run on the same layout counted each lane at the 16.86 mW of
the lane's finished run and gave the same worst drops at the same cells.
Each level is
solved with ideal supplies at its own pins, and the two drops are not added
by a tool.

6. Clocks
=========

6.1 Definitions
---------------

The top's constraints define the clocks in the following table at its ports.
Every clock has 27 ps of setup uncertainty and 8 ps of hold uncertainty.

=============  ==============================  ==========  ======  =============================================
Clock          Ports                           Period      Mode    Source latency and relation
=============  ==============================  ==========  ======  =============================================
``core_clk``   ``core_clk``                    888.889 ps  func    reference of every lane_clk
``lane_clkN``  ``lane_clk0`` to ``lane_clk7``  888.889 ps  func    40 to 160 ps after core_clk, 100 ps before
                                                                   the tree is built
``apb_clk``    ``apb_clk``                     10 ns       func    asynchronous, paths to and from core_clk
                                                                   bounded to 888.889 ps with no hold check
``scan_clk``   every clock port                10 ns       shift   one clock on every root
=============  ==============================  ==========  ======  =============================================

The lane's constraints define ``core_clk`` and ``lane_clk`` at 888.889 ps on
its pins, and ``scan_clk`` at 10 ns on both in shift. The lane's lane_clk
carries the window that the lane sees at its pins (section 6.2), one corner
at a time in sign-off, and the span of SS and FF, -235 to 90 ps, in the flow.

6.2 lane_clk window, trunk and lane pins
----------------------------------------

At the top's pins each lane_clk arrives 40 to 160 ps after core_clk at every
corner (specification, section 6.1). The top brings core_clk to each lane's
core_clk pin through its trunk, with delay T, and lane_clkN to the lane's
lane_clk pin through one BUFx4, with delay d. At the lane's pins lane_clk
therefore arrives from 40 + d - T to 160 + d - T after core_clk. The lane is
timed for the windows in the following table, which specification sections
8.1 and 8.2 set from the planned ranges of T and d. The ranges at TT and FF
are estimates scaled from SS.

======  ===========  ==========  ============================  ==========
Corner  T (ps)       d (ps)      Window at the lane pins (ps)  T - d (ps)
======  ===========  ==========  ============================  ==========
SS      180 to 290   15 to 45    -235 to 25                    135 to 275
TT      135 to 225   10 to 35    -175 to 60                    100 to 215
FF      100 to 185   8 to 30     -137 to 90                    70 to 177
======  ===========  ==========  ============================  ==========

R28 misses this plan. ``scripts/flat_clock.tcl`` measured T and d on the
routed top with SPEF on the top and on each lane
(``build/final/flat/clock_*.log``), and its figures are listed in the
following table with the window that each lane then sees at its pins,
40 - (T - d) to 160 - (T - d).

======  ===========  =======  =====  =====  ==================  =======
Corner  Lane         T (ps)   d      T - d  Window at the pins  Bound
======  ===========  =======  =====  =====  ==================  =======
SS      ``u_lane0``  275.3    43.4   231.9  -191.9 to -71.9     met
SS      ``u_lane1``  345.2    43.3   301.8  -261.8 to -141.8    missed
SS      ``u_lane2``  358.7    43.0   315.7  -275.7 to -155.7    missed
SS      ``u_lane3``  345.4    43.4   302.0  -262.0 to -142.0    missed
SS      ``u_lane4``  439.7    42.9   396.8  -356.8 to -236.8    missed
SS      ``u_lane5``  450.9    43.2   407.7  -367.7 to -247.7    missed
SS      ``u_lane6``  492.3    43.9   448.3  -408.3 to -288.3    missed
SS      ``u_lane7``  400.2    42.6   357.6  -317.6 to -197.6    missed
TT      ``u_lane0``  231.4    32.6   198.8  -158.8 to -38.8     met
TT      ``u_lane1``  297.9    32.6   265.3  -225.3 to -105.3    missed
TT      ``u_lane2``  290.2    32.3   257.9  -217.9 to -97.9     missed
TT      ``u_lane3``  278.9    32.6   246.3  -206.3 to -86.3     missed
TT      ``u_lane4``  366.7    32.4   334.3  -294.3 to -174.3    missed
TT      ``u_lane5``  374.4    32.5   341.9  -301.9 to -181.9    missed
TT      ``u_lane6``  427.1    32.9   394.2  -354.2 to -234.2    missed
TT      ``u_lane7``  340.9    32.1   308.8  -268.8 to -148.8    missed
FF      ``u_lane0``  208.4    26.9   181.5  -141.5 to -21.5     missed
FF      ``u_lane1``  272.5    26.8   245.7  -205.7 to -85.7     missed
FF      ``u_lane2``  253.3    26.6   226.7  -186.7 to -66.7     missed
FF      ``u_lane3``  243.0    26.9   216.1  -176.1 to -56.1     missed
FF      ``u_lane4``  327.2    26.8   300.4  -260.4 to -140.4    missed
FF      ``u_lane5``  332.9    26.8   306.1  -266.1 to -146.1    missed
FF      ``u_lane6``  391.7    27.0   364.7  -324.7 to -204.7    missed
FF      ``u_lane7``  309.4    26.5   283.0  -243.0 to -123.0    missed
======  ===========  =======  =====  =====  ==================  =======

d is within its range at every corner. T is above its range in every lane
at every corner except ``u_lane0`` at SS, and T - d keeps the lane's bound
only in ``u_lane0`` at SS and TT. The tree step had balanced the lanes'
core_clk pins to 322.0 to 338.8 ps at SS on its own global route
(``build/flow/spg_top/logs/asap7/spg_top/base/4_1_cts.log``), but the final
global and detailed route take the trunk nets on other paths, so the routed
trunk reaches the lanes at 275.3 to 492.3 ps. The best routed figure remains
R27's 300.8 to 443.8 ps at SS (run record of R24 to R27,
``runs/r26_clock_plan.rst``, sections 4 and 5, and the pending row
``core_clk_trunk``).

The crossing misses follow from the trunk. Flat timing of the routed top
with its lanes, with lane_clk 40 and 160 ps after core_clk at the top's
ports, misses 10 of 64 crossing items at SS (-19.5 to -195.3 ps), 3 at TT
(-9.8 to -84.0 ps) and one at FF (-19.9 ps in ``u_lane6``). Every miss is
setup from the falling-edge rank into a lane_clk register
(``u_if.rank_arm`` to ``u_if.arm``). At SS the 40 ps end misses in every
lane but ``u_lane0``, and the 160 ps end in ``u_lane4``, ``u_lane5`` and
``u_lane6``. The lane alone meets every item over the window of its own
pins, with +63.6 ps at the early end at SS and +120.9 ps at the late end
(pending row ``crossing_flat``). The figures for each lane are in section
13.

6.3 Measured trees
------------------

The clock trees of R28 (commit 70fa44a) were measured three ways: the top alone with the lanes
as macros (``scripts/clock_tree.tcl``, ``build/final/top``), both levels flat
from the top's ports (``scripts/flat_clock.tcl``, ``build/final/flat``) and
the lane alone from its own pins (``scripts/clock_tree.tcl``,
``build/laneback/checks``). The insertion delays, as the range of sink
arrivals in ps with the skew in brackets, are listed in the following table.

======================================  =======  ======================  ======================  ======================
Sinks                                   Count    SS                      TT                      FF
======================================  =======  ======================  ======================  ======================
top, core_clk registers                 5,342    462.7 to 760.1 (297.4)  357.2 to 644.6 (287.4)  300.3 to 578.8 (278.5)
top, apb_clk registers                  98       465.6 to 469.8 (4.2)    356.9 to 360.9 (4.0)    296.2 to 300.3 (4.0)
top, DAC output registers, lane_clkN    192      81.8 to 94.1            61.9 to 72.1            51.4 to 60.8
                                                 (4.0 to 6.3)            (3.3 to 5.6)            (2.9 to 5.6)
flat, lanes' core_clk sinks             217      405.1 to 694.9          328.6 to 587.9          287.8 to 526.8
flat, core_clk over the hierarchy       7,078    405.1 to 760.1 (355.0)  328.6 to 644.6 (316.0)  287.8 to 578.8 (291.0)
flat, lane_clkN in the lane             5,285    205.1 to 269.1 (62.7)   155.3 to 203.1 (47.0)   128.7 to 167.6 (38.4)
lane alone, core_clk                    217      131.1 to 142.9 (11.8)   97.9 to 104.9 (7.0)     79.6 to 84.4 (4.9)
lane alone, lane_clk                    5,285    185.8 to 248.1 (62.4)   138.5 to 185.6 (47.1)   113.9 to 152.4 (38.5)
lane alone, rank before lane registers  152      97.8 (centre 105)       75.7 (centre 58)        64.5 (centre 24)
======================================  =======  ======================  ======================  ======================

Counts of the DAC output registers, the lanes' core_clk sinks and the
lane_clk sinks are for each lane. The lane's rank is judged against the
centre of its corner's window at the lane pins, plus or minus 60 ps, and
passes at every corner.

The tree targets of specification section 8.1 are met for lane_clk (flat
insertion at most 269.1 ps at SS against 350 ps, skew 62.7 ps against 80 ps)
and apb_clk. core_clk misses them. Its insertion over the hierarchy is
760.1 ps at SS and 644.6 ps at TT against 595 ps (met at FF), its skew over
the hierarchy is 355.0, 316.0 and 291.0 ps at SS, TT and FF against 100 ps,
and the skew of the top's own core_clk registers is 297.4, 287.4 and
278.5 ps against 80 ps. The top's script also fails its marker-arrival item
at every corner (latest marker register 482.5 ps at SS against 300 ps). That limit is no longer a budget (design review T3), and the marker
and status outputs meet their 400 ps budget in R28 (section 7.2).

R28 is the first full build that centres the top's register regions on a
lane core_clk sink 150 ps after the lane pin (``SPG_LANE_CORE_SINK``), where
the lane measures 131.1 to 142.9 ps at SS. R27 centred them 180 ps after the
pin.

7. Top port budgets
===================

7.1 Budgets by mode
-------------------

The top's budgets are set in ``constraints/spg_top_flow.sdc``, which the
functional SDC ``spg_top_func.sdc`` reads, and in ``spg_top_shift.sdc``. The
flow reads the flow SDC, which leaves ``scan_en`` and ``scan_mode`` free, so
that shift hold is repaired (design review R11). The budgets are listed in
the following table.

=====================================  =====  =========  ========  ========  =======================================
Ports                                  Mode   Clock      Min (ps)  Max (ps)  Constraint
=====================================  =====  =========  ========  ========  =======================================
``dac_codeN[191:0]``                   func   lane_clkN  -40       355       output delay
``trig_in[3:0]``                       func   core_clk   0         445       input delay
``mark_out[3:0] stat_out[7:0]``        func   core_clk   0         400       output delay
``apb_*`` inputs                       func   apb_clk    0         4,500     input delay
``apb_prdata apb_pready apb_pslverr``  func   apb_clk    0         4,500     output delay
``core_rst_n apb_presetn``             func   -          -         888.889   maximum delay, no hold check
``scan_in[185:0]``                     func   -          -         888.889   maximum delay, no hold check
``scan_en scan_mode``                  func   -          -         -         held at 0
``scan_out[185:0]``                    func   -          -         -         no path, lanes' chain outputs held at 0
every input but the clocks             shift  scan_clk   0         4,000     input delay
every output                           shift  scan_clk   0         4,000     output delay
``scan_mode``                          shift  -          -         -         held at 1
=====================================  =====  =========  ========  ========  =======================================

Each clocked budget counts from the mean clock arrival at the layout's own
registers of its clock. ``at_mean_arrival``, which the SDCs take from the
sign-off tool, names as reference pin the clock pin of the register whose
arrival is nearest that mean at every corner, so the registers' insertion
delay is not part of the budget. Before
the tree is built it returns the clock alone. The maximum delays on the
resets and chain inputs ignore clock latency. Where the lanes are macros the
only lane_clkN registers are the 192 DAC output registers of lane N, so each
DAC budget counts from their mean arrival (specification, section 8.1,
design review T1). A marker or status output then keeps 888.9 - 400 - 27 =
462 ps from its registers' mean arrival to the port, and a DAC output 507 ps.

In shift no case analysis holds ``scan_en``, so its 4,000 ps budget is
timed from the port into every flop's scan-enable pin and every lane's
``scan_en`` pin. The tightest of these paths end at the falling-edge flops,
which take SE at the falling edge 1,000 ps after the tester's latest change
(specification 8). The lane clock gates' test enables are left free, so
that scan_clk reaches every flop. R28's shift constraints reached all
50,985 scan flops of the flat design. The
functional SDC holds the lanes' chain output pins at 0 since commit 99a1d3a,
and the top's constrained check passes in R28 (section 1.2).

7.2 R28 results at the top's outputs
------------------------------------

The top's sign-off timing of R28 (commit 70fa44a) read the lanes through
their routed views, and its tables (``build/signoff/spg_top/timing/*/*/sta.tsv``)
give the worst slack at every output port. The results are listed in the
following table in ps.

==========================================  =====  =====  ========  ========  ========
Ports                                       Mode   Check  SS        TT        FF
==========================================  =====  =====  ========  ========  ========
``dac_code0`` to ``7`` (1,536)              func   setup  +230.9    +327.6    +381.2
``dac_code0`` to ``7`` (1,536)              func   hold   +78.3     +36.0     +11.2
``mark_out stat_out`` (12)                  func   setup  +184.3    +276.7    +328.5
``mark_out stat_out`` (12)                  func   hold   +65.1     +31.0     +11.3
``apb_prdata apb_pready apb_pslverr`` (34)  func   setup  +5,268.1  +5,334.2  +5,373.6
``apb_prdata apb_pready apb_pslverr`` (34)  func   hold   +101.7    +68.0     +48.3
``scan_out[185:0]`` (186)                   shift  setup  +737.7    +1,032.3  +1,193.6
``scan_out[185:0]`` (186)                   shift  hold   +50.3     +10.8     -11.4
==========================================  =====  =====  ========  ========  ========

Every output budget is met except shift hold at FF on ``scan_out[185]``,
which is 11.4 ps short from the DAC output register ``dac_word[1519]``
(pending row ``spg_top:slack``). On the top of R42, with ``scan_en`` timed
into every scan-enable pin, shift setup and hold are met at SS, TT and FF:
``scan_en`` reaches the SE pin of a falling-edge pattern-controller flop
with +35.4 ps of setup at SS, the tightest of these paths, and the worst
shift hold of any endpoint is +3.1 ps at FF. Flat, the worst paths from
``scan_en`` into the SE pins of the top and the lanes keep +35.4, +232.7
and +339.5 ps of setup and +119.7, +73.3 and +45.4 ps of hold at SS, TT and
FF (``runs/r42_route_eco.rst``).

Flat timing of R28 (``scripts/flat_timing.tcl``, ``build/final/flat``)
counts each port budget from the top's own registers, and each DAC budget
from the 192 DAC output registers of its lane. Flat function hold misses at
SS only at ``g_memory[7].u_pattern_ctrl.pending_word[0]``, by 4.3 ps, which
is also the total, so every DAC output meets hold at SS. At TT and FF the
worst flat hold is the same endpoint (-54.4 and -86.1 ps), and the logs
give no separate figure for the DAC outputs. Flat shift timing runs at every
corner, with ``scan_mode`` held at every load in the top, the 1,536 DAC
gates and the reset synchronizers' second stages included, and left free in
the lanes. On R42 its setup and hold are met at SS, TT and FF (hold +30.6,
+18.5 and +3.1 ps); with ``scan_mode`` held only at the DAC gates, it had
timed a path from the ``scan_mode`` port into ``u_core_reset_sync.rst_n``
that no mode has (``runs/r42_route_eco.rst``).

8. Resets
=========

Each domain has a synchronous reset from a reset synchronizer of its own,
because no ASAP7 scan flop has an asynchronous reset. The rules that the
integrator must keep are listed in the following table.

==========================  ===================================================================
Item                        Rule
==========================  ===================================================================
``core_rst_n``              active low, asserted for at least three core_clk cycles
                            (interface description, section 1)
``apb_presetn``             active low and sampled on rising edges of apb_clk. The documents
                            give no minimum width.
clocks during reset         core_clk, apb_clk and every lane_clk must run while a reset is held
core synchronizer           two core_clk stages (``u_core_reset_sync``), then one registered
                            copy for each group of loads
APB synchronizer            two apb_clk stages (``u_apb_reset_sync``)
top's core groups           enter and leave reset together, three core_clk cycles after
                            ``core_rst_n`` changes
lanes                       one core_clk cycle later through the feed register, then the lane's
                            falling-edge rank and two lane_clk stages
DAC pins                    idle code 32 one lane_clk cycle after the lane's DAC register holds
                            it, since the DAC output registers have no reset
scan mode                   each synchronizer's second stage loads the reset port directly
==========================  ===================================================================

A core reset alone stops every lane and returns the registers to their reset
values. The memories keep their contents, and APB accesses that need the core
end with PSLVERR until the reset has ended. An APB reset alone drops any
pending access and leaves pattern generation running (specification, section
6.2, and interface description, section 3).

A core reset pulse shorter than three core_clk cycles can leave a disabled
lane partly in its old state. The lane's clock gate opens only on the
lane_clk edge after the reset reaches the lane, so a pulse of fewer than two
core cycles reaches the lane_clk domain for one edge, which the closed gate
does not pass, and the lane's gated registers, such as the sticky underflow
flag, keep their state (design review T5).

The four-state reset simulations of R28 passed with no fault on the RTL, on
the lane's routed netlist and on the top's routed netlist with its lanes
(``build/final/reset_rtl.log``, ``reset_lane.log``, ``reset_top.log``).

9. Test mode
============

9.1 Scan control
----------------

Every flop is scanned except the first stage of each synchronizer and the
reset synchronizers. ``scan_en`` selects the scan inputs of every flop, opens
the lane clock gates and enables the chain outputs. ``scan_mode`` puts the
idle code 32 on every sample of every DAC pin, through a gate after the top's
DAC output registers, makes each reset synchronizer's second stage load the
reset port, and opens the lane clock gates. At the top it reaches no clock
gate. The behaviour of the outputs in each mode is listed in the following
table.

==============  =========  ===========  =============================  =========================
Mode            scan_en    scan_mode    DAC pins                       ``scan_out``
==============  =========  ===========  =============================  =========================
function        0          0            DAC words                      0
scan capture    0          1            idle code 32 on every sample   0
scan shift      1          1            idle code 32 on every sample   last flop of each chain
==============  =========  ===========  =============================  =========================

In shift, ``scan_clk`` enters every clock port at 10 ns (100 MHz), and the
tester's ports have 4 ns each way from the mean scan_clk arrival (section
7.1). The top's shift is timed with ``scan_mode`` at 1 only. Chains never
mix clock trees, so no lockup latch is needed, and the falling-edge flops
come first in their chains.

9.2 Chains
----------

The chains of R28, from the flow's ``scan_chains.txt`` of each level, are
listed in the following table. Every chain holds at most 350 flops.

========  ================================  ===========  ======  ==============
Level     Chain ports                       Clock        Chains  Flops
========  ================================  ===========  ======  ==============
spg_lane  9                                 core_clk     1       217
spg_lane  0 to 8, 10 to 19                  lane_clk     19      278 or 279
spg_top   20L to 20L + 19                   lane L's     160     as the lane's
spg_top   160 to 166, 168 to 177            core_clk     17      314 or 315
spg_top   167                               apb_clk      1       94
spg_top   178 + N                           lane_clkN    8       192
========  ================================  ===========  ======  ==============

The lane's chains hold its 5,502 flops, and the core_clk chain starts with
its 152 falling-edge rank flops. The top's own 26 chains hold 6,969 flops,
634 of them falling-edge. Seven top flops are left unscanned (the first
stages of the acknowledge, core-in-reset and request synchronizers, and both
stages of the core and APB reset synchronizers). The flat design has
50,985 scan flops. The scan shift simulations of R28 shifted all 20 lane
chains and all 186 top chains (``build/final/scan_lane.log``,
``scan_top.log``).

10. Corners and derates
=======================

Sign-off times three corners, listed in the following table. The flow builds
the tree and routes on the slow and fast corners only.

======  =========================================  ====================  =============  ===
Corner  Cell libraries                             Lane view             Conditions     RC
======  =========================================  ====================  =============  ===
SS      ``asap7sc7p5t_*_SS_nldm``, RVT, LVT, SLVT  ``spg_lane_slow``     0.63 V, 100 C  max
TT      ``asap7sc7p5t_*_TT_nldm``, RVT, LVT, SLVT  ``spg_lane_typical``  0.70 V, 25 C   nom
FF      ``asap7sc7p5t_*_FF_nldm``, RVT, LVT, SLVT  ``spg_lane_fast``     0.77 V, 0 C    min
======  =========================================  ====================  =============  ===

The SRAMs, ``fakeram_256x64`` and ``fakeram7_256x32``, have a typical view
only (0.7 V, 25 C), which serves all three corners. One set of RC rules
serves the slow and the fast corner. The derates are listed in the following
table.

==================================  ======================  ==========================================
Item                                Value                   Set in
==================================  ======================  ==========================================
cell and net delay, both levels     0.95 early, 1.05 late   ``constraints/spg_common.tcl``
SRAM cell delay, top                0.90 early, 1.10 late   ``spg_top_flow.sdc``, ``spg_top_shift.sdc``
clock uncertainty, every clock      27 ps setup, 8 ps hold  ``spg_common.tcl``, both limits files
==================================  ======================  ==========================================

Both limits files give every port a BUFx4_ASAP7_75t_R driver and a 4 fF
load, a 1% IR drop share and the die-area goals of section 4.1. The lane's
file holds its routing and supply to M5.

11. Hand-off views
==================

``make handoff`` collects the views of both levels in ``build/handoff/``. The
views are listed in the following table.

=============  ============================================  ==================================
View           ``spg_top``                                   ``spg_lane``
=============  ============================================  ==================================
GDS            routed top with the eight lanes merged        routed lane
LEF            abstract                                      abstract
Liberty        SS, TT and FF, each written with one corner   SS, TT and FF, each written with
               loaded                                        one corner loaded
Verilog        routed netlist, with and without power pins   routed netlist, with and without
                                                             power pins
SPEF           one for each corner                           one for each corner
SDC            function and shift                            -
=============  ============================================  ==================================

``make handoff-check`` compares the views with the routed netlists and with
the top's own timing. On R28's views it passed at SS, TT and FF
(``build/handoff/logs/check_views.log`` and ``check_timing_*.log``). Each of
the 23 files is present and not empty, the LEF pins match the netlist ports
(2,030 at the top, 388 at the lane), neither mode SDC reads another file,
and the top's GDS holds ``spg_lane`` placed 8 times. The top's Liberty arcs
are compared with the routed top's own timing at the pins in the following
table, in ps, against a tolerance of 2 ps.

==================  ===============  ======  ======  ======  ======  ======  ======
Pin                 Arc              SS      SS      TT      TT      FF      FF
                                     view    routed  view    routed  view    routed
==================  ===============  ======  ======  ======  ======  ======  ======
``mark_out[0]``     clock to output  569.6   569.9   429.4   429.7   353.3   353.6
``stat_out[0]``     clock to output  597.9   598.6   449.6   450.3   368.8   369.4
``dac_code0[0]``    clock to output  236.2   236.4   165.6   165.8   125.7   125.9
``dac_code7[9]``    clock to output  230.7   230.9   161.2   161.4   122.5   122.7
``trig_in[0]``      setup            -243.7  -243.7  -214.6  -214.6  -196.5  -196.5
``trig_in[0]``      hold             295.7   295.7   244.4   244.4   218.5   218.5
``trig_in[3]``      setup            -245.4  -245.4  -215.8  -215.8  -197.4  -197.4
``trig_in[3]``      hold             297.5   297.5   245.4   245.4   219.4   219.4
==================  ===============  ======  ======  ======  ======  ======  ======

The largest difference is 0.7 ps, on ``stat_out[0]`` at SS and TT. The
manifest names commit 123cecc with uncommitted changes as the source of
``make handoff``. Its GDS and SPEF entries carry the same sha256 as R28's
routed results in ``build/flow``, so the views are those of R28's layout.

12. Not checked
===============

The following were not checked in R28, or are checked only in part:

- No device-level LVS was run. The flow's ``lvs`` target has nothing to
  compare against on the installed asap7 platform, which sets no CDL netlist
  of the cells and no KLayout LVS rules. Sign-off's LVS traces the GDS's
  metal and vias to the cells' pins and extracts no device. At the top it
  takes the SRAMs as their LEF pins and traces the lanes to their pins
  without looking inside.
- No antenna check was run, because the kit has no antenna rules.
- SRAM timing rests on a typical view with the 10% derate, and SRAM power on
  the figures of the limits file, so both are estimates.
- The DRC deck of the top's sign-off ran on 244 of the die's 1,216
  windows, and the markers in rules that stock blocks also break were not
  judged.
- The lane's and the top's IR drops were never solved together.
- Flat hold of the DAC outputs is known only at SS. At TT and FF the flat
  logs give the worst endpoint and the total, and both belong to the
  function-mode misses into ``pending_word[0]`` (section 7.2).
- Equivalence and the RTL comparison were run only with ``scan_en`` and
  ``scan_mode`` at 0, and did not compare ``scan_out``.
- The crossing search skipped shift mode. At the top the static crossing of
  ``scan_in`` is listed with a reason and not verified, and pulse widths and
  the stability of held data are left to the bench.
- The lane's DRC deck ran on 36 of the die's 120 windows, and 10,808 markers
  in 11 rules that stock blocks also break were not judged.
- Power activity comes from a simulation without cell delays, so glitch
  power is left out.
- Fanout is limited by neither Liberty nor the SDC. The routing check of
  both levels held nets with a non-default rule to the LEF's spacing, not to
  that rule's.
- The top's repair stage on the routed database (``top-eco``) is not in the
  GDS chain, so R28's top carries no repair with extracted parasitics. Its
  setup and slew misses sit on the long routed wires that this stage would
  repair (pending rows ``spg_top:slack`` and ``spg_top:electrical``).

13. Deliverable tables
======================

The tables of this section are written by ``scripts/deliverables.py`` from
the logs of a sign-off run.

.. generated tables: begin

.. Written by scripts/deliverables.py from run R28; do not edit by hand.

The hold-buffer share of each level was measured on the routed databases of run
R28 (commit 70fa44a) by ``scripts/hold_share.tcl``, against the limit of 8%.

============  =================  =================  =================  =======
Level         Function repair    Shift repair       Together           Verdict
============  =================  =================  =================  =======
``spg_lane``  0.99% (792 cells)  0.03% (25 cells)   1.02% (817 cells)  PASS
``spg_top``   0.78% (385 cells)  0.72% (358 cells)  1.50% (743 cells)  PASS
============  =================  =================  =================  =======

The crossing from core_clk into each lane's lane_clk (in) and back (out) was timed
flat across the hierarchy from the top's ports in run R28 by ``scripts/flat_timing.tcl``,
with lane_clk 40 and 160 ps after core_clk at the ports. The lane's own figures, from
``scripts/crossing_slack.tcl`` on the routed lane, are at the matching end of the window
that the lane was signed off for at its pins. Slack is in ps and negative slack misses.

======  ========  ===============  ========  =======  =========  ========
Corner  Port end  Lane             In setup  In hold  Out setup  Out hold
======  ========  ===============  ========  =======  =========  ========
SS      40 ps     u_lane0          55.1      625.0    350.8      326.6
SS      40 ps     u_lane1          -29.3     700.6    426.5      242.2
SS      40 ps     u_lane2          -42.7     714.2    440.0      228.8
SS      40 ps     u_lane3          -28.1     701.0    426.9      243.4
SS      40 ps     u_lane4          -139.5    801.5    527.3      132.0
SS      40 ps     u_lane5          -152.9    813.4    539.2      118.6
SS      40 ps     u_lane6          -195.3    849.8    575.6      76.1
SS      40 ps     u_lane7          -90.1     755.4    481.2      181.4
SS      40 ps     lane at -235 ps  63.6      654.7    380.9      334.8
SS      160 ps    u_lane0          175.1     505.0    230.8      446.6
SS      160 ps    u_lane1          90.7      580.6    306.5      362.2
SS      160 ps    u_lane2          77.3      594.2    320.0      348.8
SS      160 ps    u_lane3          91.9      581.0    306.9      363.4
SS      160 ps    u_lane4          -19.5     681.5    407.3      252.0
SS      160 ps    u_lane5          -32.9     693.4    419.2      238.6
SS      160 ps    u_lane6          -75.3     729.8    455.6      196.1
SS      160 ps    u_lane7          29.9      635.4    361.2      301.4
SS      160 ps    lane at +25 ps   323.6     394.7    120.9      594.8
TT      40 ps     u_lane0          144.6     580.5    385.1      335.7
TT      40 ps     u_lane1          62.9      653.8    458.4      253.9
TT      40 ps     u_lane2          83.4      636.8    441.3      274.5
TT      40 ps     u_lane3          96.6      625.0    429.6      287.6
TT      40 ps     u_lane4          -9.8      720.8    525.4      181.3
TT      40 ps     u_lane5          -17.1     727.4    532.0      173.9
TT      40 ps     u_lane6          -84.0     785.7    590.3      107.1
TT      40 ps     u_lane7          17.8      694.3    498.9      208.8
TT      40 ps     lane at -175 ps  168.5     588.9    393.3      359.6
TT      160 ps    u_lane0          264.6     460.5    265.1      455.7
TT      160 ps    u_lane1          182.9     533.8    338.4      373.9
TT      160 ps    u_lane2          203.4     516.8    321.3      394.5
TT      160 ps    u_lane3          216.6     505.0    309.6      407.6
TT      160 ps    u_lane4          110.2     600.8    405.4      301.3
TT      160 ps    u_lane5          102.9     607.4    412.0      293.9
TT      160 ps    u_lane6          36.0      665.7    470.3      227.1
TT      160 ps    u_lane7          137.8     574.3    378.9      328.8
TT      160 ps    lane at +60 ps   403.5     353.9    158.3      594.6
FF      40 ps     u_lane0          194.0     553.3    404.7      339.4
FF      40 ps     u_lane1          115.1     624.0    475.5      260.5
FF      40 ps     u_lane2          151.6     592.8    444.2      297.0
FF      40 ps     u_lane3          163.8     581.8    433.3      309.2
FF      40 ps     u_lane4          61.4      674.1    525.6      206.9
FF      40 ps     u_lane5          57.0      678.1    529.5      202.5
FF      40 ps     u_lane6          -19.9     745.4    596.8      125.5
FF      40 ps     u_lane7          78.0      657.4    508.8      223.5
FF      40 ps     lane at -137 ps  231.9     544.4    395.8      377.4
FF      160 ps    u_lane0          314.0     433.3    284.7      459.4
FF      160 ps    u_lane1          235.1     504.0    355.5      380.5
FF      160 ps    u_lane2          271.6     472.8    324.2      417.0
FF      160 ps    u_lane3          283.8     461.8    313.3      429.2
FF      160 ps    u_lane4          181.4     554.1    405.6      326.9
FF      160 ps    u_lane5          177.0     558.1    409.5      322.5
FF      160 ps    u_lane6          100.1     625.4    476.8      245.5
FF      160 ps    u_lane7          198.0     537.4    388.8      343.5
FF      160 ps    lane at +90 ps   458.9     317.4    168.8      604.4
======  ========  ===============  ========  =======  =========  ========

14 of 192 flat items miss in this run.

.. generated tables: end
