# ============================================================================
# placed_timing.tcl : setup timing and utilization of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
report_design_area

set cells 0
set flops 0
set scan  0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match SDF* $name]}   { incr scan }
  if {[string match *_SL $name]}   { incr slvt }
}
puts [format "cells %d, flops %d, scan flops %d, SLVT %d (%.1f%%)" \
  $cells $flops $scan $slvt [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Falling-edge rank
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set north [ord::dbu_to_microns [[$block getDieArea] yMax]]
set depths {}
foreach inst [$block getInsts] {
  if {![string match SDFL* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend depths [expr {$north - [ord::dbu_to_microns $y]}]
}
if {[llength $depths]} {
  set depths [lsort -real $depths]
  puts [format "falling-edge flops %d, depth below the north edge: median %.1f um, deepest %.1f um" \
    [llength $depths] [lindex $depths [expr {[llength $depths] / 2}]] [lindex $depths end]]
}
