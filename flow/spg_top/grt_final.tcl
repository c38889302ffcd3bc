# ============================================================================
# grt_final.tcl : final global route settings, trunk guides kept
# ============================================================================

source [file join [file dirname [info script]] grt_setup.tcl]

# The tree step balances the trunk on its own global route, whose guides the
# database keeps. The final global route gives the trunk nets other paths
# once the repairs have filled the north rows (lanes' core_clk pins 286.5
# to 323.8 ps at R31's tree step, 322.2 to 517.1 ps at its final global
# route), so the trunk nets' guides are kept here and put back after it.
# The route ECO's global route keeps them the same way.
set ::spg_trunk_guides [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {![string match core_clk_trunk_* [$net getName]] || [string match *_delay_* [$net getName]]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} { dict set ::spg_trunk_guides [$net getName] $guides }
}
puts "grt final: guides of [dict size $::spg_trunk_guides] trunk nets kept"

proc spg_restore_trunk_guides {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  dict for {name guides} $::spg_trunk_guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "grt final: no net $name" }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach saved $guides {
      lassign $saved layer via x1 y1 x2 y2 congested jumper term
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  puts "grt final: kept guides put back on [dict size $::spg_trunk_guides] trunk nets"
}
