# ============================================================================
# scan_only.tcl : placed lane with its scan chains stitched
# ============================================================================

# Early sign-off needs the chains, because the functional SDC bounds the
# chain ports once they drive logic
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source [file join [file dirname [info script]] scan_stitch.tcl]

# The stitch buffers get their supply pins, as the flow's later stages give them
global_connect
write_db $::env(RESULTS_DIR)/3_scan.odb
