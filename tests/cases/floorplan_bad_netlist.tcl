# ============================================================================
# floorplan_bad_netlist.tcl : supply and constraint faults for check_floorplan
# ============================================================================

# Takes VDD off one register and reads floorplan_bad.sdc, which leaves
# mark_out[0] without an output delay and names a port that does not exist.
# check_floorplan must fail supply_connections, sdc_matches and
# constrained_endpoints.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  [$inst findITerm VDD] disconnect
  break
}

set ::env(CHECK_SDC) [file join [file dirname [info script]] floorplan_bad.sdc]
