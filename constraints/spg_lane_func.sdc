# ============================================================================
# spg_lane_func.sdc : lane constraints in functional mode
# ============================================================================

# Scan shift and scan mode are off in functional operation, which also
# leaves the clock gate under its own enable
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/spg_lane_flow.sdc

# ----------------------------------------------------------------------------
# Scan chain ports
# ----------------------------------------------------------------------------
# The chains are stitched after placement, so these ports carry logic from
# then on. They carry data only in shift, where they are timed. Here scan_en
# holds every SI deselected, so a clock relationship would only cost hold
# buffers: the lane_clk window alone puts 120 ps on each first flop. Their
# paths keep a bound of one cycle instead, with no hold check.
set scan_ports_in  [get_ports scan_in*]
set scan_ports_out [get_ports scan_out*]

# Scan inputs keep a one-cycle bound
set_max_delay 888.889 -ignore_clock_latency -from $scan_ports_in
# A deselected SI needs no hold check
set_false_path -hold -from $scan_ports_in

# Scan outputs keep a one-cycle bound
set_max_delay 888.889 -ignore_clock_latency -to $scan_ports_out
# Nothing samples scan_out in functional operation
set_false_path -hold -to $scan_ports_out
