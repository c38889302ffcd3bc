# ============================================================================
# spg_top_shift.sdc : top constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports {core_clk apb_clk lane_clk*}]

source constraints/spg_scan.tcl

# scan_mode holds every DAC pin at the idle code, so the DAC output
# registers' paths to their pins carry no shift data. At the top scan_mode
# reaches no clock gate, only the lanes' pins and the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source constraints/spg_common.tcl

# The SRAMs have only a typical view, so they take a wider derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories

source /opt/signoff/sdc.tcl
source constraints/spg_budget.tcl

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------
set scan [budget_reference scan_clk]

set_input_delay  {*}$scan -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$scan -min 0    [all_inputs -no_clocks]
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0    [all_outputs]
