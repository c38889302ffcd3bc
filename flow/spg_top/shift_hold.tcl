# ============================================================================
# shift_hold.tcl : scan shift hold repair after the clock tree
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# In shift, scan_clk reaches every root at once, so the core_clk and apb_clk
# trees, which are built apart, meet on the chains' port paths and on the
# lanes' scan pins. Their hold is repaired here in the shift SDC.
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# R22's 2,428 buffers pushed two wire buffers beyond the stock displacement
# limit (DPL-0036), so the placement step's limits apply here too
source [file join [file dirname [info script]] legalize.tcl]

report_worst_slack -min -digits 1

# The HB delay cells serve hold repair here as in the function step
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
