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

![Top after its clock tree, with the eight lanes as blocks](runs/pictures/spg_top_cts.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the sizes and budgets in `doc/integration.rst`, and the
review findings in `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels have full-size RTL that passes
the self-checking bench, with constraints by mode.

- `spg_lane` is scanned, clock-tree built and routed to GDS (R09, flow of
  f5396de). A whole `signoff run signoff/spg_lane.toml` on that database, with
  the bench of 00a232c, gave **SIGNOFF PASS** (27 checks), and every own
  measurement of the lane passes. The bench's `ssc` case of 3b02d50 swept
  jitter-table words that it never wrote, so it passed only where the memory
  started at zero (the RTL run) and failed gatesim, which starts it at ones
  or random values. The case now writes every table word.
- `spg_top` is placed (R08) and meets its placed setup target (WNS -1.0 ps at
  SS). Its scan chains and clock tree are built and it is globally routed
  without overflow (R10), but setup is -653.6 ps and hold -344.6 ps at global
  route, so it was not detail-routed and has no GDS and no whole sign-off
  run.
- The DAC outputs miss their budget by 326 ps at SS after the top's tree, and
  lane_clk insertion measured from the top's ports is about 410 to 480 ps
  (review S5 and S8). Both need the DAC register moved to the top's south
  rows, an architecture change that is not made.
- `make signoff` builds every level from a clean checkout. The latest such
  run, of 4ea2716, built the lane to GDS and its routed views in 56 minutes
  and the top through its clock tree in 17 more, with the same slack as R10
  after the tree (-325.8 ps setup, +5.4 ps hold). It was stopped in the top's
  global route, so no run has yet reached the top's GDS.

The open items are listed in `signoff/pending`. The RTL is not frozen.

## Targets and measured results

The figures below come from the runs named beside them. A dash means the
target is not measured yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Samples per core cycle, all lanes | 256 | 256 | bench `workload`, sign-off bench |
| Trigger-to-DAC latency | at most 17, equal in all lanes | 16 in every lane | bench `trigger` and every run |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | top 29, 18 (survivors 15, 94, 95); lane 29, 18 | sign-off mutants at 3b02d50 |
| RTL coverage (lines, branches) | 90%, 90% | lane run 99.1%, 98.3% (3b02d50); top 98.8%, 96.6% (7455df5) | sign-off coverage |
| Lane cells | about 26,000 | 41,278 routed, FIR_TAPS 3 | R09 |
| Top cells | about 12,000 | 27,844 placed, without macros | R08 |
| Setup at SS, lane | no violation | +13.0 ps func, +693 ps shift | R09, sign-off |
| Hold, lane, SS/TT/FF | no violation | +31.8/+18.8/+11.4 ps func, +5.4 ps shift at FF | R09, sign-off |
| Setup at SS, top, placed | WNS within about -45 ps | -1.0 ps (TNS -1.0 ps) | R08 |
| Setup at SS, top, global route | no violation | -653.6 ps (TNS -1,248,624 ps) | R10 |
| DAC output budget at the top | 355 ps | missed by 326 ps at SS after the tree | R10, review S5 |
| Lane utilization | 52% at floorplan | 52.1% at floorplan, 54.5% routed | R02, R09 |
| Top utilization at floorplan | 53% | 52.5% of 6,978 um2 of rows | R08, `scripts/check_floorplan.tcl` |
| Outline | 5:1 | 4.95:1 (759.888 x 153.630 um) | R08 `size.tcl` |
| SLVT share | at most 25% | lane 10.00% routed, top 13.1% placed | R09, R08 |
| Hold buffers and delay cells | under 8% of cell area | lane 1.45% | R09, `scripts/hold_share.tcl` |
| Crossing slack at both window ends | met at SS, TT, FF | lane worst +74.5 ps (SS, 40 ps end, setup) | R09, `scripts/crossing_slack.tcl` |
| Lane clock trees | insertion 350 ps, skew 80 ps | lane_clk 250.2 ps, skew 62.0 ps at SS, from the lane pin | R09, `scripts/clock_tree.tcl` |
| Rank offset (core_clk after lane_clk) | 100 +/- 60 ps | 145.5 SS, 98.1 TT, 71.9 FF, from the lane pins | R09, `scripts/clock_tree.tcl` |
| Top clock tree | 595 ps core_clk, 100 ps skew across the hierarchy | core_clk at the lanes 160 to 210 ps, top registers 515.7 ps mean (placement estimate); flat figures not measured | R10 |
| Static IR drop | 1% lane, 1% top | lane 0.25% (1.7 mV) at 16.9 mW | R09, sign-off ir |
| Scan chains | at most 350 flops | lane 20 chains, longest 279 | R06, `scripts/scan_shift.sh` |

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
| `make top-cts top-grt top-route top-eco top-final` | the top's scan chains, clock tree, routing and GDS, with the routed lanes as blocks; `top-eco` repairs hold and design rules on the routed database into a copy that the GDS step does not read yet |
| `make top-measure flat-measure` | the own scripts on the routed top, and flat timing and clock figures across both levels |
| `make signoff` | every level from a clean checkout to GDS, a whole sign-off run of each, and every own script, three steps at a time (`SIGNOFF_JOBS`); logs in `build/final/` |
| `scripts/reset_xcheck.sh` | the four-state reset simulation of the RTL |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases/` |

`build/` should be a link to a folder outside the checkout.
