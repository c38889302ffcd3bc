.. ============================================================================
.. r29_route_eco.rst : route ECO in the chain, trunk guides and band supply
.. ============================================================================

===================================================================
R29 to R32: the route ECO stage, the trunk's guides and band supply
===================================================================

1. Cause
========

R28's top was open on slack, electrical and IR drop. Its setup and slew
misses came from long routed wires of the column blocks' logic in the
crowded north rows, which no step repaired with extracted parasitics, since
the route ECO was not in the GDS chain. Its hold misses at FF lay between
the column blocks' register trees (``g_column[3].access_word[0]`` into
``g_memory[7].u_pattern_ctrl.pending_word[0]``). Its VSS drop sat at a
trunk repeater in the north band over lane 6, and its trunk reached the
lanes 248.5 to 455.2 ps after the port at SS on sign-off's parasitics,
against 322.0 to 338.8 ps at the tree step's own global route.

2. Route ECO stage (R29)
========================

R29 is the new ECO stage run on R28's routed top in a copy of R28's build;
the stages before it are R28's. Its repair sessions ran with
``flow/spg_top/eco.tcl`` of e58b998, and its route session, run again
after the first stopped, with ``eco_route.tcl`` of 75ec638. The stage
repairs in function mode and then in shift mode, each in a session of its
own with its own SDC, and then routes every net again in detail from the
guides, with new guides for the nets that the repair changed.

Three faults of the first trials were found in the stage's own log lines
and fixed before R29:

=====================================================  ==========================================
Trial's fault                                          Fix
=====================================================  ==========================================
the whole SPEF read back after each legalization gave  only unchanged nets take their extracted
changed nets their old wires: the rounds buffered the  parasitics (a SPEF of those nets), every
same slew misses again (237 after round 1, 205 after   changed net the placement estimate
round 2)
the SDC was read before the parasitics, so the budget  the SDC is read with the parasitics in
reference register differed from sign-off's: the       place, as sign-off reads it
shift session repaired 187 chain-output hold misses
(scan_out[45] -144.8 ps)
design repair estimates every net from the placement:  the parasitics are set again after each
the hold repair after it saw -14.1 ps where the        repair command
extracted view showed -78.9 ps
=====================================================  ==========================================

Hold repair still goes on with the placement estimate once it has made its
first change (384 misses taken to +12 ps with four buffers), so the hold
misses left on the routed database are mended in the route session: HB4
delay cells in front of each missing register input, legalized alone and
routed in the same session.

The shift SDC now holds the lanes' ``scan_en`` pins at 1 where the lanes
are macros. R28's shift setup miss (-290.1 ps, ``scan_en`` into
``u_lane0``) was the lane view's arc from scan_en to the falling-edge rank,
661 ps of setup, which the flow SDC leaves in the view and shift never
exercises; the lane's own shift SDC holds its flops' enables at 1.

The repair sessions gave the following lines, with the changed nets on
the placement estimate and every other net extracted.

.. code-block:: text

   eco func:  before repair   setup -641.8, hold -86.1, TNS -63,002.7, slew pins 639, cap pins 10
   eco func:  first round     setup +20.0,  hold -67.5, slew pins 8
   eco func:  second round    setup +20.0,  hold -81.6, slew pins 8
   eco shift: before repair   setup +650.2, hold -81.6
   eco shift: second round    setup +650.2, hold -81.6, slew pins 8
   eco route: 1960 nets to route again

3. Trunk (R30 to R32)
=====================

The tree step balances the trunk on a global route of its own, and the
final global route gave the trunk nets other paths. A report of the lanes'
core_clk pins at the end of the final global route (``grt_trunk.tcl``)
showed where: the east half's nets went down over the lanes and back, once
the tree step's repairs had filled the north rows of the column blocks.
Each probe below started from R28's placement in a copy of R28's build.
The figures are the lanes' core_clk pins at SS, lanes 0 to 7.

==========================================  =====================  ==================================
Trunk                                       Tree step's route      Final global route or routed
==========================================  =====================  ==================================
R28, as released                            322.0 to 338.8 ps      248.5 to 455.2 ps routed (1)
R30, column buffers beside the pair         302.3 to 316.8 ps      290.8 to 436.0 ps, final global
buffers drive the taps                                             route
R31, band buffers on both rails' stubs      286.5 to 323.8 ps      322.2 to 517.1 ps, final global
                                                                   route
R32, R31 with the tree step's trunk         286.5 to 323.8 ps      274.7 to 311.4 ps routed (1)
guides kept through the final route
==========================================  =====================  ==================================

(1) The top with the lanes' slow views and the routed top's extracted
parasitics (sign-off's SPEF for R28, the route ECO's extraction of the
first route for R32), at the lanes' core_clk pins.

.. code-block:: text

   R30 final global route: lanes 308.9, 334.7, 299.4, 290.8, 436.0, 416.0, 422.2, 388.7 ps
                           core_clk_trunk_pair4_out guides M5 93, M6 102, M7 191 um, lowest at y = 49.6 um
   R31 final global route: lanes 322.2, 361.7, 352.3, 364.2, 517.1, 477.3, 469.5, 393.1 ps
   R32 routed:             lanes 306.8, 311.4, 274.7, 290.1, 300.7, 297.1, 286.9, 305.9 ps

R30's column buffers take the taps off the pair nets, which on R28 ran
65 um down the columns to the taps, but the pair net of lanes 4 and 5
still took its guides 97 um south over the lanes: the taps were not the
cause, and the change was dropped. R31 and R32 keep it out. The trunk's
detours come from the final global route alone, so R32 saves the trunk
nets' guides before it (``grt_final.tcl``) and puts the tree step's back
after it, and detailed route follows them. The route ECO's global route
keeps them the same way. R32's routed trunk spreads over 36.7 ps, against
206.7 ps on R28.

R31's trunk buffers in the north band stand where both rails have an M5
stub to the strap pair above the lanes' halo. At lane 6's west edge the
halo leaves out the VSS stub, and R28's repeater there, 4.3 um of rail from
the next one, dropped 11.7 mV of VSS.

The route session routed every net globally again, with the trunk nets'
guides kept, since incremental global route does nothing in a session that
has not routed globally: the first route session reached 0 violations and
left the repair's 1,960 changed nets unrouted, and the stage stopped on its
own check. Detailed route from the new guides then did not converge:

.. code-block:: text

   R29 eco route, violations by pass:  14376 2857 2479 711 590 461 347 309 268 264
                                       149 145 144 132 128 120 120 448 258 201 162 141 139 139
   R32 eco route, violations by pass:  13576 2762 2433 969 732 555 440 372 309 274 263 164 163 101
   R29, pass 20:  113 of 162 violations in x 660 to 665 um, y 150 to 155 um, and 44 in x 655 to 660 um
                  (78 end-of-line keep-outs, 41 shorts, 18 end-of-line spacings, 12 cut spacings,
                  10 metal spacings, 3 cut shorts)

Both runs were stopped, R29 after 24 passes and R32 after 14. Nearly every
violation lies in the north rows at the west edge of column block 3, beside
lane 6's north-east corner, where R27's first route also stalled. R28's
and R32's first routes cleared that spot (0 violations after 11 and 30
passes), so the cells that the repair adds there are the cause. The stage
stays out of the GDS chain (d2a89e2), and the GDS is written from the
first route. The hold mend step was not reached on either run.

4. R32 routed
=============

R32's top was rebuilt in a copy of R28's build from its tree step, at
28e172d for the tree step and 3b25d80 for global and detailed route, with
R28's placement, lane and lane views. Its detailed route reached 0
violations after 30 passes in 67 minutes, beside R29's route ECO. Its route
ECO was stopped (section 2), and it was finished from the first route, as
the chain of d2a89e2 does. Sign-off's slack, ir, clocks, routing and
electrical checks ran on it with ``--only``, and the own scripts as ``make signoff``
runs them; its whole sign-off run was not made.

.. code-block:: text

   PASS  clocks       37 of 37 items passed
   PASS  routing      5 of 5 items passed
   FAIL  ir           2 of 3 items passed
         drop/VDD 0.74529 % (at most 1), 5.22 mV at clkbuf_3_7_0_core_clk_trunk_tap2_out (495.882, 145.53)
         drop/VSS 0.80429 % (at most 1), 5.63 mV at clkbuf_3_7_0_core_clk_trunk_tap2_out (495.882, 145.8)
         fail pending/*: nothing fails under the pending row spg_top:ir: remove the row
   OPEN  electrical   0 of 13 items passed
         fail slew/func/SS: 660 pins over; worst _25480_/B 0.9528 ns (at most 0.32)
   OPEN  slack        27 of 36 items passed
         fail setup/func/SS: -0.52169 ns, g_memory[6].u_pattern_ctrl.word_addr[0] to word_addr[2];
              1119 of 15869 endpoints miss
         fail hold/func/FF: -0.028999 ns, feed_ssc[125] to g_memory[6].u_pattern_ctrl.issue_ce/SI
         fail output_hold/shift/FF: -0.016011 ns, dac_word[1120] to scan_out[183]

The following table compares R32 with R28 on the items that both measured.

=========================================  ======================  ======================
Item                                       R28                     R32
=========================================  ======================  ======================
trunk T at SS (flat)                       275.3 to 492.3 ps       302.0 to 340.6 ps
lanes with T - d in bound, SS / TT / FF    1 / 1 / 0               3 / 1 / 0
core_clk insertion over the hierarchy      760.1 ps                629.9 ps
core_clk skew, hierarchy / top registers   355.0 / 297.4 ps        198.8 / 181.0 ps
flat crossing items missed, SS / TT / FF   10 / 3 / 1              5 / 0 / 0
worst flat crossing item at SS             -195.3 ps               -19.5 ps
flat setup, function, SS                   -641.8 ps               -521.7 ps
flat hold, function, SS / TT / FF          -4.3 / -54.4 / -86.1    +3.4 / -15.0 / -29.0
flat shift hold, SS / TT / FF              -12.1 / -54.4 / -86.1   -10.5 / -15.0 / -29.0
IR drop, VDD / VSS                         0.77% / 1.67%           0.75% / 0.80%
slew pins at SS / TT / FF                  632 / 320 / 241         660 / 298 / 262
hold cells (function, shift)               1.50% (0.78, 0.72)      1.39% (0.78, 0.61)
SLVT, utilization                          13.15%, 61.8%           13.12%, 61.7%
=========================================  ======================  ======================

The five crossing misses at SS are all at the 40 ps end, from the rank's
``rank_arm`` into ``arm``, in the lanes whose T - d lies over the bound
(lanes 0, 1, 4, 5 and 7, 282.4 to 297.2 ps against 275 ps). The trunk is
balanced to its slowest lane on the tree step's route, so the next step is
a faster trunk, not a better balance.

5. Not checked
==============

R32's whole sign-off run, its DRC and LVS, its top scan shift and reset
simulations and its hand-off views were not run. R29 and R32's route ECO results were not routed to the end.
The R30 change was judged at the final global route only.
