# ============================================================================
# grt_trunk.tcl : trunk delay on the final global route, trunk guides back
# ============================================================================

# The lanes' core_clk pins on the final global route's own paths
set arrivals {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend arrivals [get_property [get_pins u_lane$lane/core_clk] arrival_max_rise]
}
puts "grt trunk: lanes' core_clk pins [join [lmap arrival $arrivals { format %.1f $arrival }] {, }] ps on the final global route"

# The tree step's guides replace the final route's for the trunk nets, so
# that detailed route follows the paths that the trunk was balanced on
spg_restore_trunk_guides
