# ============================================================================
# spg_lane_flow.sdc : lane constraints with scan control left free
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name lane_clk -period 888.889 [get_ports lane_clk]

source constraints/spg_common.tcl

# lane_clk arrives 40 to 160 ps after core_clk. Before the tree is built the
# clocks are ideal and get no reconvergence credit for a source window, which
# would cost every lane_clk path 120 ps. Until then the window's centre is
# used and its half-width is added to the uncertainty of the crossings.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_latency -source -min 40  [get_clocks lane_clk]
  set_clock_latency -source -max 160 [get_clocks lane_clk]
} else {
  set_clock_latency -source 100 [get_clocks lane_clk]
  foreach {from to} {core_clk lane_clk lane_clk core_clk} {
    set_clock_uncertainty -setup 87 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold  68 -from [get_clocks $from] -to [get_clocks $to]
  }
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk interface, north edge
# ----------------------------------------------------------------------------
# Budgets count from the mean core_clk arrival in the lane. The top's feed
# and collect registers are taken as clocked with the rank, which leaves the
# 90 ps by which they lead it as margin.
set core [at_mean_arrival core_clk]

# Feed register clock-to-output 109 ps and 90 ps of top buffers and wire,
# sampled by the falling-edge rank
set rank_inputs [get_ports {rst_n cfg_* ctl_* mod_*}]
set_input_delay  {*}$core -max 200 $rank_inputs
set_input_delay  {*}$core -min 0   $rank_inputs

# SRAM clock-to-output 218 ps with its 10% derate and 110 ps of wire from
# the column, captured on the rising edge
set memory_inputs [get_ports {pm_rdata* pm_rvalid}]
set_input_delay  {*}$core -max 350 $memory_inputs
set_input_delay  {*}$core -min 0   $memory_inputs

# Launched by the falling-edge rank; 90 ps of top wire, the collect
# register's setup and the rank's 90 ps lag behind the collect registers
set rank_outputs [get_ports {pm_credit sts_*}]
set_output_delay {*}$core -max 200 $rank_outputs
set_output_delay {*}$core -min 0   $rank_outputs

# ----------------------------------------------------------------------------
# lane_clk interface, south edge
# ----------------------------------------------------------------------------
# The top's 355 / -40 ps DAC budget plus 45 ps of its port buffer and wire,
# which also delay the earliest change by 15 ps
set lane [at_mean_arrival lane_clk]

set_output_delay {*}$lane -max 400 [get_ports dac_code*]
set_output_delay {*}$lane -min -25 [get_ports dac_code*]
