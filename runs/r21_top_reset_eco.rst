.. ============================================================================
.. r21_top_reset_eco.rst : top with reset copies, pin buffers and route ECO
.. ============================================================================

==========================================================
R21: the top with registered reset copies and a route ECO
==========================================================

1. Run
======

R21 built the top from synthesis to GDS in the clean clone of R20, with the
lane of R20 (29b4864), at the flow of ad93025. Three changes came from
R20's reports:

- The core reset reaches each group of top registers through a registered
  copy of its own (b73bc93), since R20's tree step left 1,801 endpoints on
  the one reset net that crossed the die twice.
- Each lane's core_clk pin gets a BUFx8 of its own, fed by the pair net of
  the lane trunk (b73bc93). Global route gives the clock layers only to
  clock nets that reach no register clock pin, and the lane's view has
  core_clk as one (``GlobalRouter::isNonLeafClock`` in the router's source),
  so R20's pair nets took the signal layers.
- The DAC band and north band rows end within 0.6 um of a whole M5 supply
  pair (ad93025). In R20 a band row began 0.19 um east of a VSS strap, which
  pdngen then left out, and the row's first cells reached VSS over 5.2 um of
  M1 and M2 rails.

The bench, coverage and mutants passed on the new RTL at b73bc93 (24 of 24
tests, lines 98.8%, branches 97.1%, mutants 29 of 30 and 18 of 20), and so
did the RTL's four-state reset simulation. CI's floorplan check gave 53.0%
of 8,086 um2 of rows.

2. Tree step and routing
========================

Placement ended at -2.0 ps (TNS -6.5 ps). The tree step reached the lanes'
core_clk pins at 238.3 ps on average and ended at +2.1 ps of setup and
+12.0 ps of hold on the flow's estimate (R20: -99.8 ps, TNS -57.3 ns), so
the reset copies removed the tree step's misses. Hold repair took 1,380
buffers in function mode and 1,520 in shift.

Global route ended without overflow after 18 extra iterations in 4 minutes
48 seconds. Detailed route reached 0 violations at its eighth pass in 31.8
minutes on twelve threads (12,154 after the first).

3. Results
==========

Sign-off's slack, electrical and clocks checks ran with ``--only`` on the
routed top. The table below compares R20 and R21.

==============================================  ======================  ======================
Figure                                          R20                     R21
==============================================  ======================  ======================
sign-off setup, func, SS / TT / FF              -476.5 / -107.9 /       -409.9 / -274.1 /
                                                -16.9 ps                -194.0 ps
setup endpoints missed at SS                    2,458                   497
sign-off hold, func, SS / TT / FF               -109.1 / -113.4 /       -255.6 / -286.4 /
                                                -131.1 ps               -308.8 ps
slew pins over the limit at SS, worst           554, 0.814 ns           441, 0.808 ns
capacitance pins over the limit                 11                      2
clock pins over 60 ps slew at TT                2 (146.6 ps)            2 (120.2 ps)
flat core_clk at the lanes, SS                  631.7 to 878.6 ps       702.1 to 1,076.3 ps
top core_clk skew, own registers, SS            368.7 ps                290.5 ps
hold cells (share of cell area)                 5.78% (3,021)           5.65% (2,904)
SLVT                                            13.86% of 36,441        13.80% of 35,863
utilization, routed                             66.1%                   64.8%
scan shift, 186 chains                          186 pass                186 pass
==============================================  ======================  ======================

The reset copies cut the setup misses at SS to a fifth. The worst paths now
run from lane 4's status outputs (``u_lane4/sts_running`` to
``collect_running[4]``) and the worst hold is ``pm_rvalid`` into lane 4,
both because lane 4's core_clk came 200 to 300 ps later than in R20. The
pin buffers stand in the north band's rows, the only rows over the lanes'
pins, and the trunk's root and half buffers legalized there too. The
root's net was then routed as a maze through the band:

.. code-block:: text

   lane_trunk_root_out guides: M2 101 um, M3 75 um, M4 130 um, M6 171 um, M7 132 um
   fail slew/func/FF: ... lane_trunk_east/A 0.6198 ns (at most 0.32)

The pair nets did keep to M4 and above, but lane_trunk_pair4_out still went
down to y = 5 um on M5 to M7. The pin buffers therefore help only where the
trunk's other buffers stay out of the band (R22).

4. Route ECO
============

The ECO stage (``flow/spg_top/eco.tcl``) had timed R20 without any wire
load: extraction alone does not annotate the timer, and the stage read
+9.8 ps of setup and no slew pin over its limit against sign-off's
-476.5 ps and 554 pins. It now reads its own SPEF back for each corner,
which matched sign-off on R20 (-476.5 ps, 558 slew pins), and repairs with
the placement estimate for the nets it changes, since with the global
router's estimate the setup repair stopped on GRT-0229 and GRT-0703.

On R21 the repair did its part, on the flow's SDC with the extracted
parasitics and the placement estimate for changed nets:

.. code-block:: text

   eco: routed, before repair
   worst slack max -409.9
   worst slack min -308.8
   eco: max slew violations 442, max capacitance violations 2
   eco: repaired, placement estimate for changed nets
   worst slack max -365.2
   worst slack min 12.0
   eco: max slew violations 31, max capacitance violations 0

It added 267 design-rule buffers and 1,350 hold buffers. Legalizing them
moved cells by 45,253 um in all (HPWL +5%), and 6,735 nets were routed
again. The same legalization on R22's routed database, with its fillers
removed and no new cell, moves nothing, so the distance is the new cells'
own, about 28 um each: the rows around their loads are full. Detailed route from the guides then counted 43,757, 11,162, 4,397,
2,515 and 2,387 violations after its first five passes, where the first
route had 13 after its fifth, and the stage was stopped. The GDS is again
written from the first route (d8bf79b). The SPEF that the stage writes also
names some nets like their driving instances (``sram_clock_4``), so their
parasitics were not read back, as the finishing step's renaming had shown.

5. What was not run
===================

The whole sign-off run, the IR check and flat timing at TT and FF were not
run on R21, since R22 followed at once. Flat clock figures are from
``scripts/flat_clock.tcl`` at SS only.
