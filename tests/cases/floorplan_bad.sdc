# ============================================================================
# floorplan_bad.sdc : top constraints with two faults for check_floorplan
# ============================================================================

source constraints/spg_top_flow.sdc

unset_output_delay -clock core_clk [get_ports {mark_out[0]}]
set_false_path -to [get_ports trigger_out]
