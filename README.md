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

STATUS_TABLE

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
