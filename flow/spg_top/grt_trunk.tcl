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
set tech [ord::get_db_tech]
set block [ord::get_db_block]
dict for {name guides} $::spg_trunk_guides {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "grt trunk: no net $name" }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach saved $guides {
    lassign $saved layer via x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}
puts "grt trunk: tree step's guides put back on [dict size $::spg_trunk_guides] trunk nets"
