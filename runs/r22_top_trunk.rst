.. ============================================================================
.. r22_top_trunk.rst : top with the lane trunk below the north band
.. ============================================================================

=====================================================
R22: the top with the lane trunk below the north band
=====================================================

1. Run
======

R22 took R21's synthesis, floorplan and placement, whose inputs were
unchanged, and rebuilt the top from the clock tree to GDS at the flow of
d8bf79b, in a clean clone with a copy of R21's build folder. Two changes
came from R21:

- The lane trunk's root, half and pair buffers stand half a column block
  deep (7.8 um below the core's top) in the spine and column blocks, and
  each half buffer beside the pair buffer of its inner column (88db868).
  The pin buffers of R21 stay in the north band over each lane's pin.
- The shift hold step legalizes with the placement step's displacement
  limits (a7b7b51). Its first run stopped on DPL-0036 for two wire buffers
  after 2,428 shift hold buffers.

The route ECO stage was taken out of the GDS chain before R22 reached it
(d8bf79b), so R22's GDS comes from its first detailed route, and the clock
stubs of 4d44d7a, which belong to that stage, did not run.

The make that ran the tree step was stopped by mistake after the tree
builder's own process had finished. The shift hold step was then run by
hand with the committed script, the stage's content stamp was brought up
to date, and make went on from global route. That is the sequence that a
rebuild at d8bf79b runs.

2. Tree step and routing
========================

On the placed lane's views the tree reached the lanes' core_clk pins at
167.7 to 170.3 ps for lanes 0 to 5 and at 230.7 to 231.3 ps for lanes 6 and
7 (R21: 233.7 to 242.6 ps). The tree step ended at -55.6 ps of setup (TNS
-264.9 ps) and +12.0 ps of hold, with 1,370 function hold buffers; the shift
step added 2,428 and left +0.8 ps. Global route ended without overflow in
10.3 minutes. Detailed route reached 0 violations at its fifth pass in 28.5
minutes on twelve threads (12,331 after the first).

The trunk's guides are shorter but still leave the band's region:

.. code-block:: text

   lane_trunk_root_out guides: M2 18, M3 19, M4 14, M5 10, M6 37, M7 12 (R21: M2 101 um, M3 75 um of length)
   lane_trunk_pair4_out: lowest guide at y = 5.13 um, as in R21

3. Results
==========

The table below compares R20, R21 and R22 on the routed top. Sign-off's
figures come from the whole run of R22 and from ``--only`` runs of R20 and
R21.

==============================================  ===============  ===============  ===============
Figure                                          R20              R21              R22
==============================================  ===============  ===============  ===============
sign-off setup, func, SS / TT / FF (ps)         -476.5 / -107.9  -409.9 / -274.1  -571.8 / -196.9
                                                / -16.9          / -194.0         / -14.2
setup endpoints missed at SS                    2,458            497              568
sign-off hold, func, SS / TT / FF (ps)          -109.1 / -113.4  -255.6 / -286.4  -80.5 / -109.1
                                                / -131.1         / -308.8         / -129.2
hold endpoints missed at FF                     -                288              42
DAC outputs, setup at SS                        met              met              -103.9 ps (30)
slew pins over the limit at SS, worst           554, 0.814 ns    441, 0.808 ns    472, 0.799 ns
capacitance pins over the limit                 11               2                1
flat core_clk at the lanes, SS (ps)             631.7 to 878.6   702.1 to         638.1 to 838.7
                                                                 1,076.3
flat core_clk skew over the hierarchy, SS       507.6 ps         -                533.5 ps
top core_clk insertion / skew, SS               739.7 / 368.7    671.2 / 290.5    588.5 / 283.3
hold cells (share of cell area)                 5.78% (3,021)    5.65% (2,904)    7.27% (3,796)
SLVT                                            13.86%           13.80%           12.79% of 36,735
utilization, routed                             66.1%            64.8%            65.9%
scan shift, 186 chains                          186 pass         186 pass         186 pass
==============================================  ===============  ===============  ===============

Flat timing of the function mode (``scripts/flat_timing.tcl``, SS and FF
only) gives the rank's crossing at the 40 ps end -88.3 to -158.3 ps at SS in
every lane (R20: -37.4 to -218.6 ps) and -15.3 to -38.3 ps at the 160 ps end
in lanes 0 to 4 and 6, with every crossing met at FF, where R20 missed in
lanes 5 to 7, and hold met at both. Its worst hold is -142.7 ps at FF into
lane 1's ``pm_rvalid`` register, 13.5 ps worse than sign-off's reading
through the lane's view.

Hold misses fell from hundreds of endpoints to 15, 29 and 42 at SS, TT and
FF, and the top's core_clk insertion met its 595 ps limit for the first
time. The worst setup path runs from ``collect_credit[7]``, whose clock
carries three delay buffers for lane 7's late status outputs, through a
``BUFx4f`` and an ``AND3x1`` that drive 39 and 42 fF of routed wire into
lane 7's pattern controller:

.. code-block:: text

   10   39.0651    0.1306    0.2537    1.0521 ^ place5276/Y (BUFx4f_ASAP7_75t_SL)
    1   41.5955    0.6695    0.4207    1.4728 ^ _37739_/Y (AND3x1_ASAP7_75t_R)
                                       -0.5718   slack (VIOLATED)

Such wires are what the route ECO's design-rule repair removes (R21: 442 to
31 slew pins), so setup and slew wait on that stage. Lane 5's DAC outputs
now carry two HB4xp67 hold buffers from the shift step each, which cost
them 340 ps of their function-mode budget, since lanes 2 to 5 reach their
core_clk earlier than before and the top's registers with them.

4. Whole sign-off run
=====================

The whole run of ``signoff/spg_top.toml`` on R22 (eight jobs, with
``--record``) started while the lane's own whole run in the same clone was
still going. The lane's run gave **SIGNOFF PASS** (26 checks) with setup
+13.0 ps and hold +5.4 ps, as in R19. The top's run ended as follows:

.. code-block:: text

   SIGNOFF FAIL spg_top (not signed off): 24 passed; failed: ir, levels; open: slack, clocks, electrical
   fail spg_lane: no run of its own has judged this GDS
   fail pending/*: nothing fails under the pending row spg_top:ir: remove the row

DRC (244 windows), LVS, equivalence, crossings, gatesim, bench, coverage,
mutants and power passed, and both runs' figures are now the rows of
``runs/signoff.csv``. The check levels had read the lane's folder before
the lane's run had written its report; ``--only levels`` after it passed.
The power figure is 70.0 mW (R20: 69.9 mW, R19: 205.3 mW); the fall after R19 was not looked into.

Static IR drop met the top's 1% on both rails for the first time:

.. code-block:: text

   VSS  clkbuf_6_25_0_core_clk_regs (284.202, 139.86)  6.73 mV  0.96%
   VDD  clkbuf_6_12_0_core_clk_regs (393.930, 92.07)   6.61 mV  0.94%

R20's worst point, a row end 5.2 um from the first VSS strap, is gone with
the band rows that end at whole strap pairs. The ir check then failed only
because its pending row was still listed, and the row was removed.
