.. ============================================================================
.. r42_route_eco.rst : R41's repaired top routed, finished and signed off
.. ============================================================================

==========================================================
R42: R41's repaired top routed, finished and signed off
==========================================================

1. Purpose
==========

R41 (``r41_route_eco.rst``) repaired R40's routed top on extracted
parasitics, but its detailed route stalled at 114 violations. R42 routes the
same repaired database (``5_4_eco_shift.odb`` of R41, a copy of R40's build)
with the route session of 9ac505c, finishes it to GDS, and runs the top's
sign-off and the own scripts on it. It is the second attempt at scan_en's
shift hold at the top (the first was R40's layout). The lane is R40's and
was not run again.

2. Route
========

Two faults of R41's route session were found and mended (9ac505c).

- With guides on the nets to be routed only, every unchanged net kept its
  wires but lost its guides, and the router could not move them. The 114
  violations at which R41 stalled lay nearly all between such clock nets
  and the supply rails. Every net now keeps its guides. The record of R41
  says that the unchanged nets were then routed again over their own wires;
  R42's first pass with every guide kept ended at 11,485 violations (R41's
  at 19,987), so that finding does not stand.
- The 406 nets that the repair sessions made have no guides, and the
  incremental global route does not know them, so they stayed without
  guides and the detailed router did not route them. The first route with
  every guide kept reached 0 violations after seven passes (11,485, 715,
  451, 32, 4, 4, 0), and its check found the 406 nets unrouted and stopped
  the session. Each such net is now made again inside the incremental
  route under its own name, and the session fails if a changed net has no
  guide after it. That check failed, as it should, on a scratch copy of the
  session that skips the remaking (406 changed nets without guides, the
  session stopped).

The second route routed 3,762 nets again (1,142 changed by the repair, 406
of them made again, and 2,620 beside new or moved cells) and reached 0
violations after seven passes (14,723, 887, 485, 7, 1, 1, 0), with every net
routed: 52 minutes of detailed route at 12 threads, 58 minutes for the
session. Finishing and the GDS took 5 minutes.

The route session's own timing on its extraction, with the flow SDC, gave
core_clk setup -32.2 ps and hold +11.9 ps.

3. Top sign-off
===============

The top's sign-off run (``signoff run signoff/spg_top.toml -j 8
--record``, 67 minutes beside the own scripts) gives SIGNOFF OPEN: 27
checks pass, among them drc (247 windows; 82,143 markers in the 16 rules
that stock blocks break too), lvs, mutants (survivors 15, 94 and 95, as in
R40), gatesim, ir (0.60% on VDD, 0.88% on VSS) and clocks, and slack and
electrical are open with the misses below, both listed in
``signoff/pending``. A first run with ``--only
parasitics,slack,electrical,clocks`` and its own ``--out`` gave the same
timing. The figures are in ps.

=====================================  ==================================  ==================================
Item                                   R40                                 R42
=====================================  ==================================  ==================================
function setup at SS                   -110.5, 847 of 17,538 endpoints     -32.2, 150 of 15,869 endpoints
function setup at TT, FF               +102.6, +173.5                      +132.9, +180.5
function hold at SS, TT, FF            +31.0, +16.4, +6.5                  +30.6, +19.0, +11.9
shift setup at SS, TT, FF              +188.4, +333.8, +412.5              +35.4, +232.7, +339.5
shift hold at SS, TT, FF               +0.4, -8.5, -19.1                   +30.6, +19.0, +3.1
slew pins over 320 ps, SS / TT / FF    193 / 57 / 69                       20 / 20 / 19
unbuffered output ports                26                                  0
core_clk skew, top registers, SS       89.0 (80)                           77.7
hold cells, SLVT                       1.64%, 12.32%                       1.97%, 12.47%
utilization routed                     60.7%                               61.4%
=====================================  ==================================  ==================================

Shift timing is met at every corner, scan_en into every SE pin included.
The worst shift setup path is scan_en into the SE pin of a falling-edge
pattern-controller flop (``g_memory[0].u_pattern_ctrl.ram_wd[6]``), +35.4 ps
at SS: the shift session's hold repair added delay on scan_en's paths, which
took 153 ps of that margin. The worst shift hold is ``trig_in[1]`` into
``u_sequencer.trig_now[1]`` D, +3.1 ps at FF. The reset port into the core
reset synchronizer, R40's worst, now has +27.2 ps at FF.

Function setup misses at SS only, on 150 endpoints (0.947 ns summed), all
``u_regs.lane_reg`` mirrors. The worst path starts at ``_45537_``, a spine
register whose output reaches the mirrors' update logic through a BUFx24
with 102 loads and a BUFx12f with 50 (131 ps), and ends at
``u_regs.lane_reg[6][31]``. The 20 slew pins are ``feed_cfg_wdata`` D pins
and their neighbours (worst 0.447 ns at ``feed_cfg_wdata[232]`` D), on nets
that the repair estimated from placement.

The top's own clock script (``scripts/clock_tree.tcl``, lanes as macros)
passes at every corner: core_clk skew over the top's registers 77.7, 69.7
and 73.1 ps and insertion 532.1, 426.1 and 374.2 ps at SS, TT and FF.

4. Flat
=======

``scripts/flat_timing.tcl`` and ``flat_clock.tcl`` read both netlists with
SPEF on the top and each lane.

- Function: setup -32.2 ps at SS (TNS -946.8 ps, the same endpoints as
  sign-off), +112.2 and +165.1 ps at TT and FF; hold met at every corner
  (+30.6, +18.5 and +10.7 ps). The crossing table misses no item of 64 at
  SS, TT or FF (R40: 4 missed at SS, at the 40 ps end in lanes 2, 3, 6 and
  7), with one or two lane_clk delay buffers in seven lanes.
- Shift: the flat script left ``scan_mode`` free in the top, so it timed
  a path from the ``scan_mode`` port into the reset synchronizers' second
  stage, whose D takes the reset port in scan mode. No mode has that path,
  since ``scan_mode`` is steady in shift, and sign-off holds it at 1. Hold
  then missed at ``u_core_reset_sync.rst_n`` D by 7.5, 15.1 and 24.7 ps at
  SS, TT and FF (and ``u_apb_reset_sync.rst_n`` by 1.6 ps at FF). The
  script now holds ``scan_mode`` at every load in the top (1,540, the DAC
  gates included) and leaves the lanes' pins free as before, and it checks
  that scan_clk still reaches all 51,361 scan flops (a934ad9). That check
  failed, as it should, on a scratch copy of the script that also held
  lane 0's clock gate closed (5,030 of 51,361 scan flops without scan_clk,
  exit 1). Run again on R42's
  top, flat shift passes at every corner: setup +35.4, +232.7 and
  +339.5 ps (the same SE pin as sign-off), hold +30.6, +18.5 and +3.1 ps at
  SS, TT and FF (at FF ``trig_in[1]`` into ``u_sequencer.trig_now[1]``, as
  at sign-off). The paths from ``scan_en`` keep setup +35.4, +232.7 and
  +339.5 ps and hold +119.7, +73.3 and +45.4 ps, in both runs.
- Clock at SS: T - d within the lane's 135 to 275 ps in all eight lanes
  (232.2 to 244.9 ps; R40 two lanes over), d 45.7 to 89.9 ps with the delay
  buffers; core_clk insertion 532.1 ps, skew over the hierarchy 117.5 ps
  (100, R40 118.7 ps). The rank offset from the lanes' pins is unchanged
  (-41.0 to -44.1 ps in seven lanes against -105 +/- 60 ps, lane 4
  -45.4 ps), since the delay buffers move the lane's pin and its registers
  together. At TT every lane and rank item passes, and skew over the
  hierarchy is 100.3 ps (100). At FF skew is 96.3 ps and the rank items
  pass, but T - d is over the bound of 70 to 177 ps in lanes 0, 1, 6 and 7
  (180.5 to 196.8 ps), since the delay buffers were sized at SS.

The top's scan shift simulation (``scripts/scan_shift.sh``) shifted all 186
chains of R42's flat netlist (51,361 scan flops), and the four-state reset
simulation of its netlist (``scripts/reset_xcheck.sh``) passed with 0
faults.

5. Excerpts
===========

Summary of the top's sign-off run (``build/final/signoff_spg_top.log``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 175 s
   OPEN  electrical   7 of 13 items passed, 177 s
   OPEN  slack        35 of 36 items passed, 180 s
   PASS  corners      11 of 11 items passed, 188 s
   PASS  crossings    9 of 9 items passed, 364 s
   PASS  clocks       37 of 37 items passed, 694 s
   PASS  exceptions   3 of 3 items passed, 694 s
   PASS  constrained  19 of 19 items passed, 694 s
   PASS  sdc          29 of 29 items passed, 696 s
   PASS  routing      5 of 5 items passed, 722 s
   PASS  bench        24 of 24 items passed, 726 s
   PASS  coverage     3 of 3 items passed, 818 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  macros       15 of 15 items passed, 874 s
   PASS  power        12 of 12 items passed, 954 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  lvs          7 of 7 items passed, 1107 s
   PASS  rtl          6 of 6 items passed, 1884 s
   PASS  mutants      2 of 2 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 4007 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv
   SIGNOFF OPEN spg_top (not signed off): 27 passed; open: slack, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record

Worst function setup path at SS (``build/signoff/spg_top/timing/func/SS/setup.rpt``,
shortened; times in ns):

.. code-block:: text

   _45537_/CLK (SDFHx1_ASAP7_75t_L)                      0.4655
   _45537_/QN (SDFHx1_ASAP7_75t_L)                       0.5361 v
   place7355/Y (BUFx6f_ASAP7_75t_SL)        9 loads      0.5647 v
   place7324/Y (BUFx24_ASAP7_75t_SL)       30 loads      0.6268 v
   load_slew9647/Y (BUFx24_ASAP7_75t_SL)  102 loads      0.6602 v
   place7322/Y (BUFx12f_ASAP7_75t_SL)      50 loads      0.7917 v
   _31559_/Y (INVx3_ASAP7_75t_L)                         0.8876 ^
   ... nine gates ...
   u_regs.lane_reg[6][31]$_SDFFCE_PN0P_/D                1.3254 v
   data required (clock 1.2981, uncertainty -0.0270, setup)  1.2932
   slack                                                 -0.0322

6. Not run or not read
======================

- The lane was not laid out or signed off again; its R40 sign-off (SIGNOFF
  PASS) stands for R42, whose top reads R40's lane views and GDS.
- No ``make signoff`` in a clean clone: R42 ran in a copy of R40's build,
  and its route ECO stage reads R40's routed top. A clean build now runs
  the stage between the route and the GDS.
- The hand-off views (``make handoff``) were not built from R42.
