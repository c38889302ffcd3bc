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

![Routed top (R13), with the eight lanes and nine SRAMs](runs/pictures/spg_top_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the sizes and budgets in `doc/integration.rst`, and the
review findings in `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels have full-size RTL that passes
the self-checking bench, with constraints by mode, and both are routed to
GDS. The figures below come from the runs in `runs/index.rst`.

- `spg_lane` was built from an empty build folder in a clean clone of
  86986d6 (R11, 46 minutes to GDS and routed views). A whole
  `signoff run signoff/spg_lane.toml` on it at 3b6d210 gave
  **SIGNOFF PASS** (27 checks, lock included), with the same slack as R09
  (setup +13.0 ps, hold +5.4 ps). The lane's own measurements pass, except
  the four-state reset simulation of its netlist, where `scan_out` is
  unknown after reset (pending `reset_lane`).
- `spg_top` is routed to GDS with the eight routed lanes and nine SRAMs
  (R13, flow of 48e36ab): no overflow and no detailed-routing violation.
  Its whole `signoff run signoff/spg_top.toml` (22 checks passed, among
  them DRC, LVS, equivalence, bench, gatesim, coverage and mutants) fails
  on slack (setup -565.7 ps at SS,
  hold -115.2 ps, DAC outputs -325.3 ps, shift scan_en -1,541.5 ps),
  electrical limits, crossings without entries, one clock slew and the
  output delay of the top's own scan outputs, static IR drop in the south
  DAC rows (73.6% on VDD) and the missing `runs/signoff.csv` row;
  `runs/r12_top_routed.rst`
  lists each with its figure. No repair ran after the clock tree: the
  stock repair in global route never finished on R10, and the own repair
  stage on the routed database (`make top-eco`) did not converge, so it
  is not in the chain.
- Flat timing of both netlists, with SPEF on the top and each lane
  instance, ran in both modes at SS, TT and FF. The core_clk trunk to the
  lanes takes about 367 ps routed against 210 ps estimated at the tree, so
  flat core_clk insertion is 759.0 ps, the lanes' rank offset 241.5 to
  299.0 ps and the rank's 40 ps crossing misses setup by up to 102.1 ps at
  SS. lane_clk insertion is 420.2 to 467.5 ps (review S8). The DAC outputs
  still need the register of review S5 at the top.
- `make signoff` has not run whole from one clean checkout: R11 was built
  in a clean clone, but R13 was built in a second folder after two flow
  fixes, and the sign-off steps ran as separate targets.

The open items are listed in `signoff/pending`. The RTL is not frozen:
reviews S5 and S8 still call for RTL and flow changes.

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
| Top cells | about 12,000 | 31,324 routed, without macros | R13, `scripts/vt_share.tcl` |
| Setup at SS, lane | no violation | +13.0 ps func, +693 ps shift | R09, sign-off |
| Hold, lane, SS/TT/FF | no violation | +31.8/+18.8/+11.4 ps func, +5.4 ps shift at FF | R09, sign-off |
| Setup at SS, top, placed | WNS within about -45 ps | -1.0 ps (TNS -1.0 ps) | R08 |
| Setup at SS, top, global route | no violation | -653.6 ps (TNS -1,248,624 ps) | R10 |
| Setup at SS, top, routed | no violation | -565.7 ps func (2,590 of 12,755 endpoints), -1,541.5 ps shift | R13, sign-off |
| Hold, top, SS/TT/FF | no violation | -115.2/-118.2/-120.0 ps on scan-in pins | R13, flat timing |
| DAC output budget at the top | 355 ps | missed by 325.3 ps at SS, routed | R13 sign-off, review S5 |
| Lane utilization | 52% at floorplan | 52.1% at floorplan, 54.5% routed | R02, R09 |
| Top utilization | 53% at floorplan | 52.5% of 6,978 um2 of rows at floorplan, 62.4% routed | R08, R13, `scripts/utilization.tcl` |
| Outline | 5:1 | 4.95:1 (759.888 x 153.630 um) | R08 `size.tcl` |
| SLVT share | at most 25% | lane 10.00%, top 17.79%, routed | R09, R13 |
| Hold buffers and delay cells | under 8% of cell area | lane 1.45%, top 3.94% | R09, R13, `scripts/hold_share.tcl` |
| Crossing slack at both window ends | met at SS, TT, FF | lane alone +74.5 ps (SS, 40 ps end); flat on the routed top -44.6 to -102.1 ps at SS, 40 ps end, met at TT and FF | R11, R13, `scripts/crossing_slack.tcl`, `scripts/flat_timing.tcl` |
| Lane clock trees | insertion 350 ps, skew 80 ps | lane_clk 250.2 ps, skew 62.0 ps at SS, from the lane pin | R09, `scripts/clock_tree.tcl` |
| Rank offset (core_clk after lane_clk) | 100 +/- 60 ps | 145.5 SS, 98.1 TT, 71.9 FF, from the lane pins | R09, `scripts/clock_tree.tcl` |
| Top clock tree | 595 ps core_clk, 100 ps skew across the hierarchy | flat at SS: core_clk 759.0 ps, skew 313.6 ps, lane_clk 420.2 to 467.5 ps, rank offset 241.5 to 299.0 ps | R13, `scripts/flat_clock.tcl` |
| Static IR drop | 1% lane, 1% top | lane 0.25% (1.7 mV) at 16.9 mW; top 73.6% VDD (515 mV in the south DAC rows), 1.45% VSS | R09, R13, sign-off ir |
| Four-state reset simulation | no control output unknown after reset | RTL passes; lane netlist: `scan_out` unknown; top netlists: `scan_out[177:160]` unknown with scan_en low | R11, R13, `scripts/reset_xcheck.sh` |
| Scan chains | at most 350 flops | lane 20 chains, longest 279; top 178 chains, longest 313, all shifted on the routed netlists | R11, R13, `scripts/scan_shift.sh` |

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
