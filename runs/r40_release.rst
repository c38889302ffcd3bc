.. ============================================================================
.. r40_release.rst : both levels laid out again after two lane RTL changes
.. ============================================================================

=====================================================
R40: both levels laid out again after two RTL changes
=====================================================

1. Changes
==========

R40 is one ``make signoff`` in a fresh clean clone. Its inputs differ from
R39 (``r33_column_keep.rst``) in the lane's RTL, in how scan_en is timed,
and in the floorplan check. The lane's stages were started at f769f69 with
``make lane-final lane-views-routed``, and ``make signoff`` was called in
the same clone once they had finished, at the commit named in section 2.
The commits between them change no input of the lane's stages, so the
content stamps kept them.

Two lane bugs were found by cases at the top and at the lane's ports.

- A RATE write to a running lane with ``CTRL.ssc_en`` gave words of neither
  rate. Stage 1 of the step pipeline formed the SSC product from ``rate``
  and from ``rate_x3``, registered a cycle earlier, and stage 2 added the
  ``rate`` of the following cycle to J(m). The rate is now registered beside
  ``rate_x3`` and carried with the product (4bb4493).
- Clearing ``CTRL.enable`` could show a run word for two cycles. The gate
  enable was registered from the DAC register's present value only, so the
  gate skipped the edge after a run word was loaded when the register had
  held the idle word. The gate enable now also holds while the lane runs
  (a237940).

No mode timed ``scan_en`` into a scan-enable pin. Both shift SDCs held the
flops' SE pins at 1, and the top's held the lanes' ``scan_en`` pins at 1.
The case analysis is gone, so sign-off's shift mode times scan_en with its
4,000 ps budget into every SE pin, and the flow SDCs bound scan_en's fanout
to 350 ps in the lane and 750 ps at the top (bf68244). The floorplan
check's chain item now follows chains through buffers and runs in CI on the
stitched lane (f769f69, 71b2374).

2. Run
======

=============================  ==========  ==============================================
Step                           Time (min)  Result
=============================  ==========  ==============================================
lane, synthesis to views       105         routed to 0 violations after 5 passes
lane sign-off                  109         SIGNOFF PASS, 26 checks
top, synthesis to tree step    55          setup +20.5 ps, hold +12.0 ps at the estimate
top global route               14          no overflow, 544,053 um
top detailed route             58.6        0 violations after 25 passes, 12 threads
top sign-off                   131         SIGNOFF OPEN, 26 checks passed, slack and
                                           electrical open (run again, see below)
=============================  ==========  ==============================================

``make signoff`` was called at 71b2374. The bench change of 838484d was
pulled into the clone after the lane's sign-off run had ended and before
the top's began, so the lane's run used the earlier bench and the top's
the new one. CI at 838484d (``.ci/run`` in a clean clone, 19 minutes) ran
the lane's and the top's bench, coverage and mutants on the new bench
(section 5).

The top's sign-off run and the own scripts after it had not ended when the
session that started them closed. The top's sign-off was run again on the
same build in the same clone at eba53f4, whose changes since 838484d are
records only, together with flat timing and the flat clock script at FF,
the top's scan shift simulation and the top netlist's reset simulation.

3. Lane
=======

The lane is signed off. The figures below are from its sign-off run and the
own scripts on its routed database.

==================================  ==========================  ==========================
Item                                R28                         R40
==================================  ==========================  ==========================
synthesized cells                   39,402                      39,905
setup at worst, both modes          +15.7 ps                    +26.5 ps (func, SS)
hold at worst, both modes           +4.7 ps                     +6.3 ps (shift, FF)
shift setup at SS                   not timed into SE           +545.8 ps (scan_en into the
                                                                rank's SE)
crossing, early end at SS           +63.6 ps                    +50.3 ps
lane_clk insertion, skew at SS      248.1 ps, 62.4 ps           256.9 ps, 63.0 ps
rank offset at SS (-105 +/- 60)     -97.8 ps                    -102.0 ps
hold cells, SLVT                    1.02%, 10.47%               0.92%, 11.36%
die, utilization routed             11,031 um2, 54.3%           11,176 um2, 53.9%
IR drop                             0.24% VDD, 0.30% VSS        0.394% (worst rail)
chains, longest                     20, 278 flops               20, 281 flops, all shifted
==================================  ==========================  ==========================

In shift the worst path is now scan_en from its port into the falling-edge
rank (``u_if.rank_cfg_addr[0]`` SE), 276.0 ps after the tester's change at
SS, with the 350 ps bound of the flow met by its repair after the tree
(5,310 SE endpoints at -97.6 ps before it, met after 375 resized and 32 new
cells). The four-state reset simulation of the lane's netlist passes.

4. Top
======

The top was routed to 0 violations after 25 passes of detailed route
(58.6 minutes at 12 threads). Its sign-off run gives SIGNOFF OPEN: 26
checks pass, and slack and electrical are open with the misses below, all
listed in ``signoff/pending``. Among the checks that pass are drc (247
windows, 81,890 markers in the 16 rules that stock blocks break too), lvs,
mutants (three survivors, listed in section 5), gatesim, ir and clocks.

=====================================  ==================================  ==================================
Item                                   R39                                 R40
=====================================  ==================================  ==================================
function setup at SS                   -75.1 ps, 308 endpoints             -110.5 ps, 847 of 17,538 endpoints
function setup at TT, FF               met                                 +102.6, +173.5 ps
function hold at SS, TT, FF            met, -8.1, -25.3 ps                 +31.0, +16.4, +6.5 ps
shift setup at SS, TT, FF              met, SE pins not timed              +188.4, +333.8, +412.5 ps
shift hold at SS, TT, FF               -9.6, -17.0, -25.3 ps (flat)        +0.4, -8.5, -19.1 ps
hold cells, SLVT                       1.76%, 12.39%                       1.64%, 12.32%
utilization routed                     62.0%                               60.7%
=====================================  ==================================  ==================================

The worst function paths end at ``u_regs.lane_reg``, the spine's 2,112
mirrors of the lane registers for APB reads (794 of the 847 endpoints). 617
of them start at one spine register whose output fans out to the mirrors'
update logic, and the worst at lane 7's collect registers in column 6/7,
whose 285 um route to the spine is repeated by BUFx3 cells (slew 158 ps
before an INVx1 of 158 ps). R39's worst path, the spine's read multiplexer
into ``u_regs.bus_rdata``, is no longer among the worst.

In shift, scan_en now meets setup into every SE pin at every corner. The
worst setup path ends at the SE pin of a falling-edge flop in a pattern
controller (``g_memory[0].u_pattern_ctrl.ram_wd[6]``), +188.4 ps at SS.
Before the repair after the tree, the flow's 750 ps bound was missed by
109.2 ps at placement on 831 endpoints and met after it. Shift hold misses
at TT and FF: at FF on 12 endpoints, the reset port into the first stage
of the core reset synchronizer (-19.1 ps), scan_en into six SE pins of
``u_regs`` and ``u_sequencer`` (up to -15.9 ps) and four chain inputs into
their first SI pins. The flow's shift hold step had met them at the
placement estimate (+10.1 ps).

Flat timing at SS (``scripts/flat_timing.tcl``, SPEF on the top and each
lane) gives the same function setup (-110.5 ps, TNS -24,124.0 ps) and hold
(+31.0 ps). Its crossing table misses 4 of 64 items, all core_clk into
lane_clk setup at the 40 ps end, from ``u_if.rank_arm`` into ``u_if.arm``:

=======  ==============  ===========
Lane     in setup (ps)   R39 (ps)
=======  ==============  ===========
2        -6.4            met
3        -3.5            -7.7
6        -17.8           met
7        -12.6           met
=======  ==============  ===========

The lane alone keeps +50.3 ps at the early end of its pins' window at SS,
against +63.6 ps in R28, so the lane's own margin, not only the trunk,
moved. At TT the flat function setup is met (+93.3 ps, lane 6's crossing)
and no crossing item misses. Flat shift timing meets setup at SS and TT
(+188.4 and +333.8 ps, the same SE pin) and misses hold by 5.1 and 14.4 ps,
worst into ``u_core_reset_sync.rst_n``.

The flat clock script at SS gives core_clk insertion 531.7 ps (R39
581.1 ps) and 118.7 ps of skew over the hierarchy (R39 162.9 ps). The trunk
reaches the lanes' core_clk pins 283.4 to 326.6 ps after the port, and T - d
is within the lane's bound in six lanes, over it in lanes 6 and 7 (281.0 and
276.2 ps against 275 ps). lane_clk reaches the lanes' registers 276.0 to
277.6 ps after the ports. At TT, T - d is over the lane's bound of 100 to
215 ps in six lanes (up to 236.5 ps in lane 6; R39 four lanes), with
425.9 ps of insertion and 101.7 ps of skew over the hierarchy.

At FF the flat crossing table misses no item and core_clk has 374.8 ps of
insertion and 98.5 ps of skew over the hierarchy (100). T - d is over the
lane's FF bound of 70 to 177 ps in seven lanes (181.0 to 212.6 ps; lane 4
168.2 ps). Flat shift hold at FF is -24.1 ps, again into
``u_core_reset_sync.rst_n``.

The top's scan shift simulation shifted all 186 chains of the flat netlist
(51,361 scan flops) without an error, and the four-state reset simulation
of the top's netlist has no unknown control output after any reset.

The electrical check finds 193, 57 and 69 pins over the 320 ps slew limit
at SS, TT and FF (worst 0.528 ns at ``_44522_/A``), no capacitance pin, and
26 ``scan_out`` ports (160 to 177 and eight more) that meet their chain's
output gate with no buffer between.

The top's IR drop is 0.59% on VDD and 0.88% on VSS (sign-off ir, passed;
R39 0.69% and 0.60%).

The top's own clock script (``scripts/clock_tree.tcl``, lanes as macros)
gives core_clk insertion 531.7 ps and 89.0 ps of skew over the top's
registers at SS (80), 73.1 and 74.4 ps at TT and FF. Its marker_arrival
item fails at every corner, because it still holds the marker registers to
an absolute arrival of 300 ps while the revised clock plan centres the
top's register tree on the lanes' core_clk sinks. The item was removed
after this run, since the marker and status outputs are held to their
400 ps budget by sign-off's port budgets, and the flat script's rank offset
was restated from the lanes' pins (``r41_route_eco.rst``).

5. Bench and CI
===============

The two new bench tests fail on the RTL of 4af796c and pass on the RTL of
a237940 (838484d). CI at 838484d passed in 19 minutes: bench 24 of 24
items at the top and 16 of 16 at the lane, coverage at the top 98.84% of
lines and 97.18% of branches, mutants 29 of 30 and 18 of 20 at both levels.
The top's sign-off run leaves three surviving mutants: the test enable of
lane 7's clock gate stuck at 0, ``apb_issued_read`` of pattern controller 7
stuck at 1, and ``!cmd_stop`` stuck at 1 in the sequencer's trigger
acceptance as it reaches ``u_jitter.restart``.

The chain item of the floorplan check passed on the stitched lane (20
chains, longest 281 flops), and its failing runs are in the message of
71b2374.

6. Not run or not read
======================

- The top's sign-off run of ``make signoff`` was cut off by the end of its
  session, and its verdict comes from the second run on the same build.
- The hand-off views were not built again from R40.
