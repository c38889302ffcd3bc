# ============================================================================
# floorplan_bad_macro.tcl : macro placement faults for check_floorplan
# ============================================================================

# Pushes u_lane7 past the east die edge, mirrors u_lane0 (which swings it
# west of the die), drops the upper SRAM of column 0/1 onto the lower one,
# and moves u_lane3 by one database unit on a manufacturing grid raised to
# 5 nm, off which most SRAM sites fall too. check_floorplan must fail
# macro_orientation, macro_inside_die, macro_grid, macro_overlap and
# lane_pins.
set block [ord::get_db_block]
set die   [$block getDieArea]

set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros { $inst setPlacementStatus PLACED }

set lane7 [$block findInst u_lane7]
lassign [$lane7 getLocation] x y
$lane7 setLocation [expr {[$die xMax] - [[$lane7 getMaster] getWidth] / 2}] $y

[$block findInst u_lane0] setOrient MY

foreach inst [$block getInsts] {
  if {[regexp {^g_memory\\?\[([01])\\?\]\.} [$inst getName] -> lane]} { set ram($lane) $inst }
}
$ram(1) setLocation {*}[$ram(0) getLocation]

[ord::get_db_tech] setManufacturingGrid 5
set lane3 [$block findInst u_lane3]
lassign [$lane3 getLocation] x y
$lane3 setLocation [expr {$x + 1}] $y

foreach inst $macros { $inst setPlacementStatus LOCKED }
