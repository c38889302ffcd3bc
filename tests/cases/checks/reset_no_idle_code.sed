# ============================================================================
# reset_no_idle_code.sed : lane idle code left out of the reset
# ============================================================================
# Apply to a copy of rtl/spg_lane_if.sv
/idle_code <= 6'h20;/d
