# ============================================================================
# clock_tree_far_sink.tcl : one DAC register moved 1 mm off its tree
# ============================================================================
# CASE_IN=<database> CASE_OUT=<database> openroad -exit -no_init <this file>

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set far [ord::microns_to_dbu 1000]

foreach inst [$block getInsts] {
  if {[regexp {^dac_code\\?\[0\\?\]} [$inst getName]]} {
    $inst setLocation $far $far
    break
  }
}
write_db $::env(CASE_OUT)
