# ============================================================================
# spg_top_flow.sdc : top constraints with scan control left free
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name apb_clk  -period 10000   [get_ports apb_clk]

foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lane_clk$lane -period 888.889 [get_ports lane_clk$lane]
}

source constraints/spg_common.tcl

# Each lane_clk arrives 40 to 160 ps after core_clk. Before the tree is built
# the clocks are ideal and get no reconvergence credit for a source window,
# so the window's centre stands in for it until then. The top's only lane_clk
# registers, the DAC output registers, take data from their own lane's
# lane_clk alone, so no crossing at the top needs the half-width.
foreach lane {0 1 2 3 4 5 6 7} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_clock_latency -source -min 40  [get_clocks lane_clk$lane]
    set_clock_latency -source -max 160 [get_clocks lane_clk$lane]
  } else {
    set_clock_latency -source 100 [get_clocks lane_clk$lane]
  }
}

# The SRAMs have only a typical view, so they take a wider derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories

source /opt/signoff/sdc.tcl
source constraints/spg_budget.tcl

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous and enter only the two stages of their
# domain's reset synchronizer, so only those wires are bounded
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# ----------------------------------------------------------------------------
# Chain inputs
# ----------------------------------------------------------------------------
# In functional operation the tester holds the chain inputs still, so they
# are bounded like asynchronous inputs rather than timed to a clock edge
set_max_delay 888.889 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------
# apb_clk is asynchronous to core_clk. The request and acknowledge pass
# two-flop synchronizers and the data they qualify is held stable, so each
# direction is bounded to one core_clk period instead of timed by edges
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# APB port, north edge
# ----------------------------------------------------------------------------
set apb [budget_reference apb_clk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4500 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Trigger, marker and status, north edge
# ----------------------------------------------------------------------------
set core [budget_reference core_clk]

set_input_delay  {*}$core -max 445 [get_ports trig_in*]
set_input_delay  {*}$core -min 0   [get_ports trig_in*]
set_output_delay {*}$core -max 400 [get_ports {mark_out* stat_out*}]
set_output_delay {*}$core -min 0   [get_ports {mark_out* stat_out*}]

# ----------------------------------------------------------------------------
# DAC words, south edge
# ----------------------------------------------------------------------------
foreach lane {0 1 2 3 4 5 6 7} {
  set word [budget_reference lane_clk$lane]
  set_output_delay {*}$word -max 355 [get_ports dac_code$lane*]
  set_output_delay {*}$word -min -40 [get_ports dac_code$lane*]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# In shift the tester moves scan_en 4 ns after a scan_clk edge, and the
# falling-edge flops sample SE at the next falling edge, 1 ns later. The
# top's enable tree and the trunk to the lanes are held to 750 ps, less the
# setup that each lane's view asks at its scan_en pin for its own tree.
# Sign-off times these paths in its shift mode against the tester's budget
# and holds scan_en at 0 in functional mode, so the bound is the flow's only.
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::spg_ideal_inputs]} {
  set_max_delay 750 -ignore_clock_latency -from [get_ports scan_en]
}
