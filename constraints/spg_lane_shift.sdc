# ============================================================================
# spg_lane_shift.sdc : lane constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk}]

source constraints/spg_scan.tcl
source constraints/spg_common.tcl
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------
set scan [at_mean_arrival scan_clk]

set_input_delay  {*}$scan -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$scan -min 0    [all_inputs -no_clocks]
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0    [all_outputs]
