# ============================================================================
# spg_top_func.sdc : top constraints in functional mode
# ============================================================================

# Scan shift and scan mode are off in functional operation, which also
# leaves the lane clock gates under their own enables
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/spg_top_flow.sdc
