<!-- ======================================================================== -->
<!-- README.md : Ditsor-SPG block overview and status                          -->
<!-- ======================================================================== -->

# Ditsor-SPG

Ditsor-SPG is the eight-lane stressed-pattern generator of a USB4
receiver-tolerance tester, in ASAP7 at 1.125 GHz. Each lane turns a PRBS,
compliance or pattern-memory symbol stream into 32 six-bit DAC codes per core
cycle (36 GS/s), with spread-spectrum clocking, sinusoidal jitter, a
pre-emphasis FIR and 1/16-UI interpolation. The lane partition `spg_lane` is
hardened once and placed eight times under `spg_top`, which holds the APB4
port, the modulation engines, the trigger sequencer and nine SRAMs.

![Routed top of run R42, with the eight lanes and nine SRAMs](runs/pictures/spg_top_route_r42.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes with the hand-off views and the
deliverable tables in `doc/integration.rst`, the review findings in
`doc/design_review.rst`, and the release note of version 1.0 in
`doc/release_1.0.rst`.

## Status

Version 1.0 is cut from run R28, one `make signoff` in a clean clone at
70fa44a (`runs/r28_release.rst`). The newest whole run is R40
(`runs/r40_release.rst`), one `make signoff` in a clean clone after two
lane RTL changes (section RTL freeze), with `scan_en` timed in shift into
every scan-enable pin and with the top's column-keeping placement of R39.
The newest top is R42 (`runs/r42_route_eco.rst`): R40's routed top
repaired on extracted parasitics by the route ECO stage (R41,
`runs/r41_route_eco.rst`), routed again from its guides at 9ac505c,
finished to GDS and signed off in a copy of R40's build.
**`spg_lane` is signed off** on R40 (SIGNOFF PASS, 26 checks), and R42
uses that lane.
**`spg_top` is not signed off**: its sign-off run on R42 gives SIGNOFF
OPEN with 27 checks passed (drc, lvs, mutants, gatesim, ir and clocks
among them) and slack and electrical open (function setup at SS and 20
slew pins). Its open items are listed in `signoff/pending` with their
figures and causes, and the design as a whole is therefore not signed
off.

- `spg_lane`, R40: SIGNOFF PASS. Setup +26.5 ps (function, SS) and hold
  +6.3 ps (shift, FF) at worst. In shift, `scan_en` reaches the
  falling-edge rank with +545.8 ps of setup at SS. The crossing keeps
  +50.3 ps at the early end of the SS window at its pins, lane_clk
  insertion is 256.9 ps with 63.0 ps of skew, and the rank sits 102.0 ps
  before the lane registers against a window centre of 105 ps. Hold cells
  are 0.92% of cell area and SLVT 11.36%. Its netlist passes the four-state
  reset simulation, and all 20 chains shift.
- `spg_top`, R42: the route ECO's detailed route reached no violation after
  seven passes, and the top was finished to GDS. Function setup misses at
  SS only (-32.2 ps over 150 of 15,869 endpoints, all on the spine's
  mirrors of the lane registers), and meets at TT and FF. Function hold is
  met at every corner. In shift, setup and hold are met at every corner,
  `scan_en` into every SE pin included (setup +35.4 ps at SS, hold
  +3.1 ps at FF over all endpoints). 20 pins exceed the slew limit at SS.
  The top's own clock tree passes at every corner (core_clk skew 77.7 ps
  at SS over the top's registers). Flat, the crossing misses no item at SS,
  TT or FF, shift setup and hold are met at every corner, and the flat
  clock misses its skew item at SS and TT (117.5 and 100.3 ps against
  100), its rank-offset items in seven lanes at SS and T - d in four lanes
  at FF. Hold cells are 1.97% of cell area, SLVT 12.47%, and the routed
  rows are 61.4% used. All 186 chains of the flat netlist shift, and the
  top netlist passes the four-state reset simulation.

The flow changes since version 1.0, each judged on R28's or R32's layout,
are recorded in `runs/r29_route_eco.rst` (R29 to R32) and
`runs/r33_column_keep.rst` (R33 to R39). The route ECO stage (`make
top-eco`, `flow/spg_top/eco.tcl` and `eco_route.tcl`) now lies between the
route and the GDS, and stays out of CI. R41 found why the top's skew and
the flat crossing had missed: every trunk and tree buffer passes the
falling edge about 3 ps later than the rising one at SS, 35 ps at the
lanes' pins and up to 48 ps at the top's leaves. The stage's Vt swaps on
early leaf buffers and lane_clk delay buffers work around it in R42; the
trunk itself is unchanged.

- The hand-off views of both levels are built by `make handoff` from R28's
  databases (22 files), and `make handoff-check` passes on them: the top's
  Liberty agrees with the routed top's own timing within 0.7 ps at SS, TT
  and FF. They were not built again from R40 or R42.

The earlier runs are listed in `runs/index.rst`.

## RTL freeze

The RTL was frozen at commit 8eff857, which added the top's DAC output
register. Commit b73bc93 changed it once since, for a reason from R20's tree
step: the core reset now reaches each group of top registers through a
registered copy of its own (specification 6.2), and the bench, coverage,
mutants and the RTL's four-state reset simulation passed again on it.
Commit 17ece17 changed it a second time: the DAC pins carry the idle code 32
while `scan_mode` is 1, through a gate after the top's DAC output registers,
because every DAC output otherwise missed shift hold against the mean
scan_clk arrival (review T1 and C1, and R22's shift hold misses of -84.6 ps
with two hold cells on each of lane 5's outputs). The same commit dropped
the top's second `scan_en` gate on the lanes' chain outputs (review D4). The
bench checks the DAC pins in a `scan_mode` window during a running case,
and bench, coverage and mutants passed on it at both levels (CI run of
d65c993).

Two lane bugs changed the RTL after that, each with a bench test that fails
on the RTL before the change and passes after it (838484d). Commit 4bb4493
makes every term of a word's step come from one RATE value, because a RATE
write to a running lane with `CTRL.ssc_en` gave words of neither rate
(`rate_write`). Commit a237940 keeps the lane clock gate open while the lane
runs, because clearing `CTRL.enable` could show a run word for two cycles
(`enable_clear`). Both levels were synthesized and laid out again in R40,
and R42 repaired R40's routed top with the route ECO stage.

The top's floorplan from `flow/spg_top/size.tcl` follows the lane view and
the top's own cell area. On the synthesis of 838484d its die is 766.368 x
156.600 um (4.89:1), and 52.1% of 8,391 um2 of rows are used at the
floorplan (CI at 838484d, with the placed lane's views). The lane's die,
sized from its scan netlist at 52%, is 76.950 x 145.233 um. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and measured results

The figures below come from the runs named beside them. R40 is one make
signoff in a clean clone (`runs/r40_release.rst`); the lane's figures come
from it. R42 is R40's top after the route ECO stage, signed off in a copy
of R40's build (`runs/r42_route_eco.rst`); the top's figures come from its
sign-off run and the own scripts. R28 is the release run of version 1.0
(`runs/r28_release.rst`). Earlier runs are named where neither measured
an item.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Samples per core cycle, all lanes | 256 | 256 | R40, lane sign-off bench; CI at 838484d, bench at both levels |
| Trigger-to-DAC latency | at most 17, equal in all lanes | 17 in every lane (16 from acceptance) | R40, lane sign-off bench |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | lane 29, 18 (survivors 0, 98, 105); top 29, 18 (survivors 15, 94, 95) | R40, lane sign-off mutants; CI at 838484d, top mutants |
| RTL coverage (lines, branches) | 90%, 90% | lane 99.1%, 98.3%; top 98.8%, 97.2% | R40, lane sign-off coverage; CI at 838484d, top coverage |
| Lane cells | about 40,000 synthesized | 39,905 synthesized, 40,840 routed, FIR_TAPS 3 | R40, sign-off size and `scripts/vt_share.tcl` |
| Top cells | about 28,000 | 28,117 synthesized (R40), 34,045 routed, without macros | R40, the flow's synthesis report; R42, `scripts/vt_share.tcl` |
| Setup and hold, lane, SS/TT/FF, both modes | no violation | setup +26.5 ps (function, SS), hold +6.3 ps (shift, FF) at worst | R40, lane sign-off slack |
| Setup at SS, top, after the tree | no violation | +20.5 ps, hold +12.0 ps at the end of the tree step, estimate | R40, flow log |
| Setup, top, routed | no violation | -32.2 ps at SS into `u_regs.lane_reg[6][31]` (150 of 15,869 endpoints, 0.947 ns summed), met at TT (+132.9 ps) and FF (+180.5 ps); R40 -110.5 ps, R28 -641.8 ps at SS | R42, sign-off timing of the top |
| Hold, top, SS/TT/FF | no violation | function +30.6 / +19.0 / +11.9 ps; shift +30.6 / +19.0 / +3.1 ps; R40 shift -19.1 ps at FF | R42, sign-off timing of the top |
| `scan_en` in shift | 4,000 ps budget, into every SE pin | met: lane setup +545.8 ps at SS into the falling-edge rank; top setup +35.4 / +232.7 / +339.5 ps at SS / TT / FF into a falling-edge controller flop, hold within the shift hold row above; flat from `scan_en` setup +35.4 / +232.7 / +339.5 ps and hold +119.7 / +73.3 / +45.4 ps at SS / TT / FF | R40, lane sign-off; R42, top sign-off; R42, `scripts/flat_timing.tcl` at cde80be |
| DAC output budget at the top | 355 ps, 40 ps hold | met at all 1,536 outputs: setup +230.9 ps at SS, hold +11.2 ps at FF; no DAC output path in shift | R28, sign-off timing tables |
| Electrical limits, top | Liberty and SDC limits | 20 / 20 / 19 pins over the 320 ps slew limit at SS / TT / FF in both modes (worst 0.447 ns at `feed_cfg_wdata[232]` D), no capacitance pin, every output port buffered; R40 193 / 57 / 69 slew pins and 26 unbuffered ports | R42, sign-off electrical |
| Lane utilization | 52% at floorplan | 52.1% at floorplan, 53.9% routed | CI at 838484d; R40, `scripts/utilization.tcl` |
| Top utilization | 53% at floorplan | 52.1% of 8,391 um2 of rows at floorplan; 61.4% routed | CI at 838484d; R42, `scripts/utilization.tcl` |
| Outline and die area | 5:1; lane at most 11,250 um2, top at most 120,500 um2 | 4.89:1 (766.368 x 156.600 um); lane 11,176 um2, top 120,013 um2 | R40, floorplan and lane sign-off size |
| SLVT share | at most 25% | lane 11.36% (R40), top 12.47% (R42), routed | R40 and R42, `scripts/vt_share.tcl` |
| Hold buffers and delay cells | under 8% of cell area | lane 0.92% (R40), top 1.97% (R42) | R40 and R42, `scripts/hold_share.tcl` |
| Crossing slack at both window ends | met at SS, TT, FF | lane alone over its pins' window: every item met (+50.3 ps at the early end at SS); flat on the routed top: every item of 64 met at SS, TT and FF (R40: 4 missed at SS at the 40 ps end) | R40, `scripts/crossing_slack.tcl`; R42, `scripts/flat_timing.tcl` |
| Lane clock trees | insertion 350 ps, skew 80 ps | lane_clk 256.9 ps, skew 63.0 ps at SS from the lane pin; flat 276.1 to 320.4 ps from the top's ports at SS, with the route ECO's delay buffers | R40, `scripts/clock_tree.tcl`; R42, `scripts/flat_clock.tcl` |
| Rank offset (rank after lane registers, lane pins) | centre of the corner's window +/- 60 ps | lane alone -102.0 SS (centre -105), -78.7 TT (-58), -66.7 FF (-24); flat at SS -41.0 to -45.4 ps, outside the window in 7 lanes, because the trunk delivers the falling edge about 35 ps late; flat at TT and FF in the window in every lane | R40, `scripts/clock_tree.tcl`; R42, `scripts/flat_clock.tcl` |
| Top clock tree | 595 ps core_clk, 100 ps skew across the hierarchy, 80 ps within the top | top alone: core_clk insertion 532.1 / 426.1 / 374.2 ps and skew 77.7 / 69.7 / 73.1 ps over the top's registers at SS / TT / FF; flat at SS: skew 117.5 ps over the hierarchy, trunk 285.0 to 326.9 ps, T - d in bound in all 8 lanes; at TT skew 100.3 ps, T - d in bound; at FF skew 96.3 ps, T - d over the bound in lanes 0, 1, 6 and 7 (180.5 to 196.8 ps against 177); R40 at SS 89.0 ps over the top's registers, 118.7 ps over the hierarchy | R42, `scripts/clock_tree.tcl`, `scripts/flat_clock.tcl` |
| Static IR drop | 1% lane, 1% top | lane 0.39% at 16.69 mW (R40); top 0.60% VDD, 0.88% VSS (R42) | R40 and R42, sign-off ir |
| Four-state reset simulation | no control output unknown after reset | RTL and lane netlist pass (0 faults, R40); top netlist passes (0 faults, R42) | R40 and R42, `scripts/reset_xcheck.sh` |
| Scan chains | at most 350 flops | lane 20 chains, longest 281, all shifted (R40); top: 186 chains, all 51,361 scan flops of the flat netlist shifted (R42) | R40 and R42, `scripts/scan_shift.sh` |

## Tools

The project needs the installed tools below. Nothing else is installed by the
build.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off (only SIGNOFF PASS is signed off) |
| OpenROAD-flow-scripts (`$FLOW_HOME`), asap7 platform | synthesis, floorplan, placement |
| Yosys, OpenROAD, OpenSTA | synthesis and the own timing scripts |
| Verilator | the bench |
| Icarus Verilog | the four-state reset and scan shift simulations |
| KLayout | layout pictures |
| Python 3 | the reference model and vector generator |

## Building

| Command | What it does |
|---|---|
| `make -j3 ci` | what CI runs: sign-off's lock, design, bench, coverage and mutants at both levels, the lane through placement and scan stitching, the top through floorplan, early sign-off and the floorplan check at both levels |
| `make lane-place`, `make top-place` | one level through detailed placement, under `build/flow/`; the top reads the routed lane's views, or the placed lane's with `LANE_VIEW_DIR=views` |
| `make lane-cts lane-grt lane-route lane-final lane-views-routed` | the lane's back end to GDS and its routed views |
| `make lane-scan-shift lane-measure lane-signoff` | the scan shift simulation, the own measurement scripts and a whole sign-off run on the routed lane |
| `make top-cts top-grt top-route top-eco top-final` | the top's scan chains, clock tree, routing and GDS, with the routed lanes as blocks; `top-eco` repairs design rules, setup and hold with extracted parasitics in both modes and routes the changed nets again, into `5_4_eco.odb`, which the GDS step reads |
| `make top-measure flat-measure` | the own scripts on the routed top, and flat timing and clock figures across both levels |
| `make signoff` | every level from a clean checkout to GDS, a whole sign-off run of each, recorded in `runs/signoff.csv`, and every own script, three steps at a time (`SIGNOFF_JOBS`); the lane's steps start while the top is built; logs in `build/final/` |
| `make handoff`, `make handoff-check` | after `make signoff`, the hand-off views of both levels from the routed databases into `build/handoff/` with `MANIFEST.txt`, and the check of those views against the netlists, the GDS and the routed top's own timing at SS, TT and FF |
| `scripts/reset_xcheck.sh` | the four-state reset simulation of the RTL |
| `scripts/deliverables.py --run R --commit C` | after `make signoff`, writes the hold-share and crossing-slack tables of that run into `doc/integration.rst` |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases/` |

`build/` should be a link to a folder outside the checkout.
