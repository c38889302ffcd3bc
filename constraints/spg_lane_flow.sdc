# ============================================================================
# spg_lane_flow.sdc : lane constraints with scan control left free
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name lane_clk -period 888.889 [get_ports lane_clk]

source constraints/spg_common.tcl

# ----------------------------------------------------------------------------
# lane_clk window at the lane's pins
# ----------------------------------------------------------------------------
# At the top's pins lane_clk arrives 40 to 160 ps after core_clk. The top
# brings core_clk to the lane through its trunk (delay T) and lane_clk
# through one port buffer (delay d), so at the lane's own pins lane_clk
# arrives from 40 + d - T to 160 + d - T after core_clk. The bounds on T and
# d at each corner are those of the specification, which the top's clock
# script checks. Sign-off reads each corner alone, and the flow, which loads
# the slow and fast corners together, takes the span of both.
set window_of {
  SS   {-235  25}
  TT   {-175  60}
  FF   {-137  90}
  flow {-235  90}
}
set window_corner flow
if {[info exists ::env(SIGNOFF_CORNER)] && [dict exists $window_of $::env(SIGNOFF_CORNER)]} {
  set window_corner $::env(SIGNOFF_CORNER)
}
lassign [dict get $window_of $window_corner] window_early window_late
set ::lane_window [list $window_early $window_late]

# Before the tree is built the clocks are ideal and get no reconvergence
# credit for a source window, which would cost every crossing the whole
# width. Until then the window's centre is used and its half-width is added
# to the uncertainty of the crossings.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_latency -source -min $window_early [get_clocks lane_clk]
  set_clock_latency -source -max $window_late  [get_clocks lane_clk]
} else {
  set window_centre [expr {($window_early + $window_late) / 2.0}]
  set window_half   [expr {($window_late - $window_early) / 2.0}]
  set_clock_latency -source $window_centre [get_clocks lane_clk]
  foreach {from to} {core_clk lane_clk lane_clk core_clk} {
    set_clock_uncertainty -setup [expr {27 + $window_half}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold  [expr {8 + $window_half}]  -from [get_clocks $from] -to [get_clocks $to]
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

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# In shift the tester moves scan_en 4 ns after a scan_clk edge, and the
# falling-edge rank samples SE at the next falling edge, 1 ns later. The top's
# trunk takes about half of that, so the lane's enable tree is held to 350 ps.
# Sign-off times these paths in its shift mode against the tester's budget
# and holds scan_en at 0 in functional mode, so the bound is the flow's only.
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::spg_ideal_inputs]} {
  set_max_delay 350 -ignore_clock_latency -from [get_ports scan_en]
}
