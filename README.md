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

![Placed lane](runs/pictures/spg_lane_place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the sizes and budgets in `doc/integration.rst`, and the
review findings in `doc/design_review.rst`.

## Status

The design is **not signed off**. It is at the trial-netlist stage: full-size
RTL, a passing self-checking bench, constraints by mode, and both levels placed
at 888.889 ps. Scan stitching, clock trees, routing and the whole sign-off run
are not done yet.

## Targets and measured results

The figures below come from the runs named beside them. A dash means the
target is not measured yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Samples per core cycle, all lanes | 256 | 256 | bench `workload`, signoff bench at 7455df5 |
| Trigger-to-DAC latency | at most 17, equal in all lanes | 16 in every lane | bench `trigger` and every run |
| Bench mutants (all, control) | 26 of 30, 14 of 20 | top 29, 18; lane 29, 18 | signoff mutants at 7455df5 |
| RTL coverage (lines, branches) | 90%, 90% | 98.8%, 96.6% | signoff coverage at 7455df5 |
| Lane cells | about 26,000 | 38,695 placed, FIR_TAPS 3 | R02 |
| Top cells | about 12,000 | 22,679 synthesized | flow synthesis at c7d7226 |
| Setup at SS, lane, placed | WNS within about -45 ps | -6.2 ps (TNS -39.5 ps) | R02 |
| Setup at SS, top, placed | WNS within about -45 ps | - | R03 diverged |
| Lane utilization at floorplan | 52% | 52.1% | R02, `scripts/check_floorplan.tcl` |
| Top utilization at floorplan | 53% | - | R03 |
| Outline | 5:1 | 4.98:1 (764.64 x 153.63 um) | R03 floorplan |
| SLVT share | at most 25% | lane 7.1% placed, top 21.5% synthesized | R02, flow synthesis |
| Hold in both modes at SS, TT and FF | no violation | - | needs the clock tree |
| Hold buffers and delay cells | under 8% of cell area | - | needs routing |
| Crossing slack at both window ends | met at SS, TT, FF | - | needs the clock tree |
| Clock skew, insertion | 80 / 100 ps, 350 / 595 ps | - | needs the clock tree |
| Static IR drop | 1% lane, 1% top | - | needs routing |
| Scan chains | at most 350 flops | - | not stitched yet |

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
| `make ci` | what CI runs: sign-off's lock, design, bench and mutants at both levels, the lane through placement, early sign-off at both levels, the floorplan check |
| `make lane-place`, `make top-place` | one level through detailed placement, under `build/flow/` |
| `make checks` | the own scripts on the current databases |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases/` |

`build/` should be a link to a folder outside the checkout.
