# ============================================================================
# shift_hold.tcl : scan shift hold repair after the clock tree
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# In shift, scan_clk reaches both trees at once and the ports count from its
# mean arrival, which the 5,285 lane_clk registers set. The read-data
# capture flops sit on the core_clk tree, over 100 ps later by the rank
# offset, so their inputs miss hold in shift although they meet it in the
# functional mode the flow repairs.
set ::clock_tree_built 1
read_sdc $::env(LANE_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
