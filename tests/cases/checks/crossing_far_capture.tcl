# ============================================================================
# crossing_far_capture.tcl : lane status capture flops moved 1 mm away
# ============================================================================
# CASE_IN=<database> CASE_OUT=<database> openroad -exit -no_init <this file>

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set far [ord::microns_to_dbu 1000]

foreach inst [$block getInsts] {
  if {[string match u_if.sts_* [$inst getName]]} {
    $inst setLocation $far $far
  }
}
write_db $::env(CASE_OUT)
