# ============================================================================
# spg_lane_func.sdc : lane constraints in functional mode
# ============================================================================

# Scan shift and scan mode are off in functional operation, which also
# leaves the clock gate under its own enable
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/spg_lane_flow.sdc
