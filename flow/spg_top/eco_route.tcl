# ============================================================================
# eco_route.tcl : detailed route of the repaired top from its guides
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_4_eco_shift.odb
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Nets that the repair changed
# ----------------------------------------------------------------------------
# A net has changed when one of its cells is new, resized or moved, or when
# its pins differ from the routed database's (a removed buffer or swapped
# inputs). A Vt twin has the same pins, so a Vt swap keeps the wires.
set ::routed [dict create]
set ::routed_pins [dict create]
source $results/5_4_eco_routed_cells.tcl

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::routed $name]} {
    lassign [dict get $::routed $name] master location orient
    set twin [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $master {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]}]
    if {$twin && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $changed $name]} continue
  if {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
puts "eco route: [dict size $changed] nets changed by the repair"

# A cell beside a new or moved one can lose the access points that its
# routed pins used, so its signal nets are routed again as well
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::routed $name]} {
    lassign [dict get $::routed $name] master location
    if {$location eq [$inst getLocation]} continue
  }
  lappend moved [$inst getBBox]
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set before [dict size $changed]
foreach box $moved {
  if {![dict exists $rows [$box yMin]]} continue
  set x1 [expr {[$box xMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry left right inst
    if {$right < $x1 || $left > $x2} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set changed [$net getName] $net
    }
  }
}
puts "eco route: [expr {[dict size $changed] - $before}] more nets beside new or moved cells"


# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Only the changed nets lose their wires. Incremental global route gives
# them new guides against the stored guides of every other net, and the
# detailed router keeps the other wires. Reconnecting one pin marks a net for
# the incremental route, since its changes were made in earlier sessions.
# Every signal net routed again from the guides (R29, R32) stood at 101 to
# 139 violations when stopped.
source [file join [file dirname [info script]] grt_setup.tcl]
# A net that the repair made has no guides, and the incremental global
# route does not know it: R42's first route left 406 such nets without
# guides, so the detailed router did not route them. Each is made again
# inside the incremental route, under its own name, with its pins moved over.
proc remake_net {net} {
  set block [ord::get_db_block]
  set name  [$net getName]
  set new   [odb::dbNet_create $block ${name}_eco_remade]
  $new setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} { $new setNonDefaultRule [$net getNonDefaultRule] }
  foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $new }
  foreach bterm [$net getBTerms] { $bterm disconnect; $bterm connect $new }
  odb::dbNet_destroy $net
  $new rename $name
  return $new
}
global_route -start_incremental -allow_congestion
set remade 0
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getGuides]] == 0} {
    dict set changed $name [remake_net $net]
    incr remade
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -allow_congestion
set unguided {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} { lappend unguided $name }
}
puts "eco route: $remade new nets made again for the global route"
if {[llength $unguided]} {
  error "eco route: [llength $unguided] changed nets without guides after the global route: [lrange $unguided 0 9]"
}

# Every other net keeps its wires and its guides from the route stage, so
# that the router can route again any net that stands in a violation. With
# guides on the nets to be routed only, R41's session stalled at 114
# violations, nearly all between unchanged clock nets and the supply rails,
# which the router then could not move.
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router can stop on a pin that has lost its access points beside a
# new cell (DRT-1231 at the third pass of R41's first attempt, on
# u_ssc.rise_limit[5] SE, a net the repair had not changed). That pin's net
# then loses its wire too, is routed globally again, and the detailed route
# starts over, up to five times.
proc reroute_net {net} {
  global_route -start_incremental -allow_congestion
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  global_route -end_incremental -allow_congestion
}
proc missing_access {} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set name ""
  if {[file exists $log]} {
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name
    }
    close $handle
  }
  return $name
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$drt_args} message]} break
  flush stdout
  after 2000
  set name [missing_access]
  if {$attempt == 5 || $name eq ""} { error $message }
  set pin [$block findITerm [string map {\\ ""} $name]]
  if {$pin eq "NULL"} { error "eco route: $message, and no pin $name" }
  set net [$pin getNet]
  puts "eco route: $name has no access point, net [$net getName] routed again"
  reroute_net $net
  dict set changed [$net getName] $net
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed -verbose]} {
  write_db $results/5_4_eco_unrouted.odb
  error "eco route: nets left unrouted, database in 5_4_eco_unrouted.odb"
}

# Written before extraction, which the detailed router cannot read back
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/5_4_eco.odb

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}
proc summary {label} {
  puts "eco route: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco route: max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
  report_checks -path_delay max -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -format end -group_path_count 3 -digits 1
  set arrivals {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend arrivals [format %.1f [get_property [get_pins u_lane$lane/core_clk] arrival_max_rise]]
  }
  puts "eco route: lanes' core_clk pins [join $arrivals {, }] ps"
}
routed_parasitics

# Read with the parasitics in place, for the budgets' reference register
set ::clock_tree_built 1
set flow_dir [pwd]
cd [file dirname [file dirname $::env(TOP_SDC_FILE)]]
read_sdc $::env(TOP_SDC_FILE)
cd $flow_dir
set_propagated_clock [all_clocks]
summary "routed"
