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

![Routed top (R13, before the DAC output register), with the eight lanes and nine SRAMs](runs/pictures/spg_top_route.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the sizes and budgets in `doc/integration.rst`, and the
review findings in `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels have full-size RTL that passes
the self-checking bench, with constraints by mode. The lane is routed to GDS
and its sign-off run passes, but its four-state reset simulation does not.
The top was routed to GDS before its DAC output register was
added (R13). With the register it has passed its clock tree step and global
route (R18), and its detailed route had not converged (four violations
left at one spot) when the run was stopped, so it has no routed database
or top sign-off run yet. The figures below come from the runs in
`runs/index.rst`.

- `spg_lane`: a whole `signoff run signoff/spg_lane.toml` on the lane built
  in a clean clone gave **SIGNOFF PASS** (R11, 27 checks, lock included),
  setup +13.0 ps and hold +5.4 ps. The four-state reset simulation of its
  netlist fails, since `scan_out` is unknown after reset (pending
  `reset_lane`). R15's `make signoff` in a clean clone repeated the whole
  run: SIGNOFF PASS (26 checks passed, lock included), setup +13.0 ps,
  hold +5.4 ps, recorded in `runs/signoff.csv`, and the lane's own
  measurements and scan shift passed again.
- `spg_top`, routed before the DAC register (R13, flow of 48e36ab): no
  overflow and no detailed-routing violation. Its whole sign-off run
  (22 checks passed, among them DRC, LVS, equivalence, gatesim, coverage and
  mutants) failed on slack (setup -565.7 ps at SS, hold -115.2 ps, DAC
  outputs -325.3 ps, shift scan_en -1,541.5 ps), electrical limits,
  crossings without entries, one clock slew, the output delay of the top's
  own scan outputs, static IR drop in the south DAC rows (73.6% on VDD) and
  the missing `runs/signoff.csv` row (`runs/r12_top_routed.rst`). The
  crossing entries are now listed, and `--only crossings` on R13's netlist
  passes.
- `spg_top` with the DAC register (R14 to R16, `runs/r14_top_dac_register.rst`):
  the DAC output register of review S5 moves the 355 ps budget off the
  lanes' trees and adds one cycle, so the latency is 17 cycles in every
  lane. The south band was sized for it (nine rows) and given M6 straps
  under every lane. The core_clk and scan_en trunks now have a buffer over
  each lane pair, clock nets stay on M4 to M7, and the tree step repairs
  design rules before timing. R15 placed the top at WNS -4.9 ps, and its
  tree step reached setup -40.9 ps, but hold repair ran out of buffers
  (`RSZ-0060` after 7,646 buffers). With the DAC trees 80 ps earlier
  (R16), function-mode hold repair finished with 3,112 buffers, but setup
  fell to -404.3 ps after legalizing them, and shift hold at the DAC
  outputs ran out of buffers.
- `spg_top`, tree set by the DAC outputs (R17, R18, `runs/r17_top_tree.rst`):
  in shift the DAC outputs count from the mean register arrival of the
  whole top, so the register tree's root balancing buffers are now removed
  until the DAC outputs hold at FF, which puts the top's core_clk
  registers at 432.8 ps (550.4 ps before). The DAC trees sit 214 ps after
  their lane pins, late collect registers get clock delay buffers, and hold
  repair may use the HB delay cells. At the tree (R18, `make signoff` in a
  clean clone at 820afca) setup was -62.8 ps (TNS -249.1 ps), hold
  +12.0 ps in both modes, and hold cells 2.97% of cell area (1,505 cells;
  estimate before routing). Global route had no overflow. Detailed route
  went from 13,518 violations to 4 (Lef58 end-of-line spacing on M2 at
  664.8, 153.5 um, in the crowded north rows over column 6/7) and stayed
  at 4 over its last 11 of 45 iterations; the run was stopped there.
- Flat timing and the flat clock figures of R13 stand (both netlists, SPEF
  on the top and each lane, both modes at SS, TT and FF): core_clk
  insertion 759.0 ps, lane_clk 420.2 to 467.5 ps (review S8), rank offset
  241.5 to 299.0 ps, and the rank's 40 ps crossing misses setup by up to
  102.1 ps at SS.
- `make signoff` ran in a clean clone (R15, and R18 at 820afca): the
  lane's stages were kept by their stamps, and its sign-off run gave
  SIGNOFF PASS again (26 checks), with its measurements and scan shift
  passing and its reset simulation failing. In R18 the top reached detailed
  routing, which had not converged when the run was stopped, so no
  sign-off step of the top ran.

The open items are listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 8eff857, which added the top's DAC output
register. Its floorplan from `flow/spg_top/size.tcl` (R15) has a die of
759.456 x 155.520 um (4.88:1), with 52.4% of 8,112 um2 of rows used at the
floorplan, and the lane's die is that of R09. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and measured results

The figures below come from the runs named beside them. A dash means the
target is not measured yet. Routed figures of the top come from R13, before
the DAC output register.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Samples per core cycle, all lanes | 256 | 256 | bench `workload`, sign-off bench at 41890c5 |
| Trigger-to-DAC latency | at most 17, equal in all lanes | 17 in every lane (16 from acceptance) | bench, every run at 41890c5 |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | top 29, 18 (survivors 15, 94, 95) at 41890c5; lane 29, 18 | sign-off mutants |
| RTL coverage (lines, branches) | 90%, 90% | top 98.8%, 97.1% at 41890c5; lane 99.1%, 98.3% (3b02d50) | sign-off coverage |
| Lane cells | about 26,000 | 41,278 routed, FIR_TAPS 3 | R09 |
| Top cells | about 12,000 | 31,324 routed, without macros | R13, `scripts/vt_share.tcl` |
| Setup at SS, lane | no violation | +13.0 ps func, +693 ps shift | R09, sign-off |
| Hold, lane, SS/TT/FF | no violation | +31.8/+18.8/+11.4 ps func, +5.4 ps shift at FF | R09, sign-off |
| Setup at SS, top, placed | WNS within about -45 ps | -4.9 ps (TNS -34.7 ps) with the DAC register | R15 |
| Setup at SS, top, after the tree | no violation | -62.8 ps (TNS -249.1 ps) after hold repair in both modes | R18, flow estimate |
| Setup at SS, top, routed | no violation | -565.7 ps func (2,590 of 12,755 endpoints), -1,541.5 ps shift | R13, sign-off |
| Hold, top, SS/TT/FF | no violation | -115.2/-118.2/-120.0 ps on scan-in pins | R13, flat timing |
| DAC output budget at the top | 355 ps | missed by 325.3 ps at SS before the DAC register; not routed since | R13 sign-off, review S5 |
| Lane utilization | 52% at floorplan | 52.1% at floorplan, 54.5% routed | CI, R09 |
| Top utilization | 53% at floorplan | 52.4% of 8,112 um2 of rows at floorplan; 62.4% routed before the DAC register | CI at 9de6436, R13, `scripts/utilization.tcl` |
| Outline | 5:1 | 4.88:1 (759.456 x 155.520 um) | R15 `size.tcl` |
| SLVT share | at most 25% | lane 10.00%, top 17.79%, routed | R09, R13 |
| Hold buffers and delay cells | under 8% of cell area | lane 1.45%, top 3.94% routed before the DAC register; top 2.97% at the tree with it | R09, R13, R18, `scripts/hold_share.tcl` |
| Crossing slack at both window ends | met at SS, TT, FF | lane alone +74.5 ps (SS, 40 ps end); flat on the routed top -44.6 to -102.1 ps at SS, 40 ps end, met at TT and FF | R11, R13, `scripts/crossing_slack.tcl`, `scripts/flat_timing.tcl` |
| Lane clock trees | insertion 350 ps, skew 80 ps | lane_clk 250.2 ps, skew 62.0 ps at SS, from the lane pin | R09, `scripts/clock_tree.tcl` |
| Rank offset (core_clk after lane_clk) | 100 +/- 60 ps | 145.5 SS, 98.1 TT, 71.9 FF, from the lane pins | R09, `scripts/clock_tree.tcl` |
| Top clock tree | 595 ps core_clk, 100 ps skew across the hierarchy | flat at SS: core_clk 759.0 ps, skew 313.6 ps, lane_clk 420.2 to 467.5 ps, rank offset 241.5 to 299.0 ps | R13, `scripts/flat_clock.tcl` |
| Static IR drop | 1% lane, 1% top | lane 0.25% (1.7 mV) at 16.9 mW; top 73.6% VDD (515 mV in the south DAC rows), 1.45% VSS, routed before the band's fix | R09, R13, sign-off ir |
| Four-state reset simulation | no control output unknown after reset | RTL passes at 41890c5; lane netlist: `scan_out` unknown; top netlists of R13: `scan_out[177:160]` unknown with scan_en low | `scripts/reset_xcheck.sh` |
| Scan chains | at most 350 flops | lane 20 chains, longest 279; top 178 chains, longest 313, all shifted on R13's routed netlists | R11, R13, `scripts/scan_shift.sh` |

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
| `make signoff` | every level from a clean checkout to GDS, a whole sign-off run of each, recorded in `runs/signoff.csv`, and every own script, three steps at a time (`SIGNOFF_JOBS`); the lane's steps start while the top is built; logs in `build/final/` |
| `scripts/reset_xcheck.sh` | the four-state reset simulation of the RTL |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases/` |

`build/` should be a link to a folder outside the checkout.
