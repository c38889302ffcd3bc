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

![Routed top (R20), with the eight lanes and nine SRAMs](runs/pictures/spg_top_route_r20.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the sizes and budgets in `doc/integration.rst`, and the
review findings in `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels have full-size RTL that passes
the self-checking bench, with constraints by mode, and both are routed to
GDS. The lane's sign-off run passes, but its four-state reset simulation
does not. The top with its DAC output register was routed to GDS in R19,
whose whole sign-off run is open on slack, electrical limits, one clock
pin's slew and static IR drop, besides its own clock-tree targets. R20
routed it again with larger row blocks at the columns' north ends. The
figures below come from the runs in `runs/index.rst`.

- `spg_lane`: the whole `signoff run signoff/spg_lane.toml` gave
  **SIGNOFF PASS** in R11, R15, R18 and R19 (26 checks passed in R19, lock
  included), setup +13.0 ps and hold +5.4 ps. Its own measurements and scan
  shift pass. The four-state reset simulation of its netlist fails, since
  `scan_out` is unknown after reset (pending `reset_lane`).
- `spg_top`, routed with the DAC register (R19, `runs/r19_top_routed.rst`,
  flow of 2a4c7d2 on the tree of 5b9b319 and the global route of 820afca):
  detailed route stopped at iteration 40 with four violations between two
  pins of one cell, and the route ECO moved that cell and routed its nets
  again. Its whole sign-off run (24 checks passed, among them DRC, LVS,
  equivalence, crossings, gatesim, coverage and mutants) is open on slack
  (setup -662.7 ps at SS, hold -278.9 ps at FF), electrical limits (455
  pins over the slew limit at SS), one clock pin's slew (469.6 ps at TT)
  and IR drop (1.15% on VDD, 1.23% on VSS against 1%), and failed on two
  pending rows of fixed items, since removed. Its figures are recorded in
  `runs/signoff.csv`. The DAC outputs now meet their budget.
  The causes are the lane trunk's routed detour down column 4/5 on M3 and
  the full north rows of the columns, which scatter the memory controllers.
- `spg_top` with the larger column blocks (R20, `runs/r20_top_routed.rst`,
  flow of ef7ccb0 in a clean clone, lane of 29b4864): detailed route
  reached 0 violations in 29.5 minutes on twelve threads. Sign-off's slack,
  electrical and clocks checks (run with `--only`) give setup -476.5 /
  -107.9 / -16.9 ps and hold -109.1 / -113.4 / -131.1 ps at SS / TT / FF,
  554 slew pins over the limit at SS (worst 0.814 ns) and two clock pins
  over 60 ps at TT (146.6 ps). Most of its 2,458 setup misses at SS lie on
  the core reset's fanout across the die. Flat timing at SS gives core_clk
  insertion 878.6 ps, skew over the hierarchy 507.6 ps, and the rank's
  40 ps crossing misses by up to 218.6 ps. Its scan shift passes all 186
  chains. A whole sign-off run on R20 (without `--record`) passed 24
  checks, DRC and LVS among them, and is open on slack, electrical limits,
  clock slew and IR drop (VSS 1.84%); it failed levels, since the lane's
  run was not repeated in that clone, and record, since R19's row stands.
- Flat timing of R19 (both netlists, SPEF on the top and each lane, both
  modes at SS, TT and FF): core_clk insertion 1,041.9 ps, skew over the
  hierarchy 708.2 ps, lane_clk 467.4 to 470.0 ps (review S8), rank offset
  274.8 to 577.8 ps, and the rank's 40 ps crossing misses setup by up to
  381.6 ps at SS. The top's scan shift passed 184 of 186 chains there,
  since the simulation then had no flop delay, and its four-state reset
  simulation passes.
- Earlier top runs (R12 to R18, `runs/r12_top_routed.rst`,
  `runs/r14_top_dac_register.rst`, `runs/r17_top_tree.rst`) routed the top
  before the DAC register (R13), then added the register and set the top's
  trees by the DAC outputs' shift hold.
- `make signoff` has built both levels in a clean clone (R15, R18, R19),
  but it has not yet run from a clean checkout to its end in one call: R19
  continued R18's build folder from global route.

The open items are listed in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit 8eff857, which added the top's DAC output
register. Commit b73bc93 changed it once since, for a reason from R20's tree
step: the core reset now reaches each group of top registers through a
registered copy of its own (specification 6.2), and the bench, coverage,
mutants and the RTL's four-state reset simulation passed again on it. Its floorplan from `flow/spg_top/size.tcl` (R15) has a die of
759.456 x 155.520 um (4.88:1). With the larger column blocks of 44a893f,
52.7% of 8,071 um2 of rows are used at the floorplan (CI at dcbde78), and
the lane's die is that of R09. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and measured results

The figures below come from the runs named beside them. A dash means the
target is not measured yet. Routed figures of the top come from R20, with
sign-off's slack, electrical and clocks checks and the own scripts, and from
R19 where only its whole sign-off run measured them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Samples per core cycle, all lanes | 256 | 256 | bench `workload`, sign-off bench at b73bc93 |
| Trigger-to-DAC latency | at most 17, equal in all lanes | 17 in every lane (16 from acceptance) | bench, every run at b73bc93 |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | top 29, 18 (survivors 15, 94, 95) at b73bc93; lane 29, 18 | sign-off mutants |
| RTL coverage (lines, branches) | 90%, 90% | top 98.8%, 97.1% at b73bc93; lane 99.1%, 98.3% (3b02d50) | sign-off coverage |
| Lane cells | about 26,000 | 41,278 routed, FIR_TAPS 3 | R09 |
| Top cells | about 12,000 | 36,441 routed, without macros | R20, `scripts/vt_share.tcl` |
| Setup at SS, lane | no violation | +13.0 ps func, +693 ps shift | R09, sign-off |
| Hold, lane, SS/TT/FF | no violation | +31.8/+18.8/+11.4 ps func, +5.4 ps shift at FF | R09, sign-off |
| Setup at SS, top, placed | WNS within about -45 ps | -4.9 ps (TNS -34.7 ps) with the DAC register | R15 |
| Setup at SS, top, after the tree | no violation | -62.8 ps (TNS -249.1 ps) after hold repair in both modes | R18, flow estimate |
| Setup at SS, top, routed | no violation | -476.5 ps func (2,458 of 15,827 endpoints), -58.6 ps shift (scan_en into u_lane1) | R20, sign-off slack |
| Hold, top, SS/TT/FF | no violation | -109.1/-114.7/-143.9 ps, into the lanes' `pm_rvalid` and a memory controller's scan input | R20, flat timing |
| DAC output budget at the top | 355 ps, 40 ps hold | met at all 1,536 outputs in both modes at SS, TT and FF: setup +231.0 ps (SS), hold +10.5 ps (FF); missed by 325.3 ps without the register in R13 | R19 sign-off, review S5 |
| Lane utilization | 52% at floorplan | 52.1% at floorplan, 54.5% routed | CI, R09 |
| Top utilization | 53% at floorplan | 52.7% of 8,071 um2 of rows at floorplan; 66.1% routed | CI at dcbde78, R20, `scripts/utilization.tcl` |
| Outline | 5:1 | 4.88:1 (759.456 x 155.520 um) | R15 `size.tcl` |
| SLVT share | at most 25% | lane 10.00%, top 13.86%, routed | R09, R20 |
| Hold buffers and delay cells | under 8% of cell area | lane 1.45%, top 5.78% (3,021 cells), routed | R19, R20, `scripts/hold_share.tcl` |
| Crossing slack at both window ends | met at SS, TT, FF | lane alone +74.5 ps (SS, 40 ps end); flat on the routed top, setup misses at the 40 ps end in every lane at SS (-37.4 to -218.6 ps, lane 5 worst), in lanes 4 to 7 at TT (up to -92.8 ps) and lanes 5 to 7 at FF (up to -21.9 ps), and at the 160 ps end in lanes 4 to 7 at SS (up to -98.6 ps); hold met | R20, `scripts/crossing_slack.tcl`, `scripts/flat_timing.tcl` |
| Lane clock trees | insertion 350 ps, skew 80 ps | lane_clk 250.2 ps, skew 62.0 ps at SS, from the lane pin | R09, `scripts/clock_tree.tcl` |
| Rank offset (core_clk after lane_clk) | 100 +/- 60 ps | 145.5 SS, 98.1 TT, 71.9 FF, from the lane pins | R09, `scripts/clock_tree.tcl` |
| Top clock tree | 595 ps core_clk, 100 ps skew across the hierarchy | flat at SS: core_clk 878.6 ps, skew 507.6 ps, lane_clk 466.6 to 470.1 ps | R20, `scripts/flat_clock.tcl` |
| Static IR drop | 1% lane, 1% top | lane 0.25% (1.7 mV) at 16.9 mW; top VSS 1.84% (VDD within 1%) | R09, R20, sign-off ir |
| Four-state reset simulation | no control output unknown after reset | RTL passes; top netlists of R19 and R20 pass (0 faults); lane netlist: `scan_out` unknown | R19, R20, `scripts/reset_xcheck.sh` |
| Scan chains | at most 350 flops | lane 20 chains, longest 279, all shifted; top 186 chains, longest 313, all shifted | R19 lane, R20 top, `scripts/scan_shift.sh` at dcbde78 |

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
| `make top-cts top-grt top-route top-eco top-final` | the top's scan chains, clock tree, routing and GDS, with the routed lanes as blocks; `top-eco` repairs design rules, setup and hold with extracted parasitics and routes the top again in detail, into a copy that the GDS step does not read yet |
| `make top-measure flat-measure` | the own scripts on the routed top, and flat timing and clock figures across both levels |
| `make signoff` | every level from a clean checkout to GDS, a whole sign-off run of each, recorded in `runs/signoff.csv`, and every own script, three steps at a time (`SIGNOFF_JOBS`); the lane's steps start while the top is built; logs in `build/final/` |
| `scripts/reset_xcheck.sh` | the four-state reset simulation of the RTL |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases/` |

`build/` should be a link to a folder outside the checkout.
