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
# inputs)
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
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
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

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Kept in place, the other nets' wires met the new cells' pins: R20's ECO
# reached 383,923 violations at 30% of the router's first pass, and R27's
# 500,680. Every signal wire is removed, and the router starts again from
# the guides, as the route stage did.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Global route runs again on every net. Its incremental mode does nothing
# in a session that has not routed globally: R29's first route session
# routed in detail only the nets with guides, to 0 violations, and left the
# repair's new nets unrouted. The trunk nets keep their guides.
source [file join [file dirname [info script]] grt_final.tcl]
set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30 -verbose"}]
global_route {*}$grt_args -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
spg_restore_trunk_guides


set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed -verbose]} {
  write_db $results/5_4_eco_unrouted.odb
  error "eco route: nets left unrouted, database in 5_4_eco_unrouted.odb"
}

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

# ----------------------------------------------------------------------------
# Hold mend
# ----------------------------------------------------------------------------
# Hold repair in the repair sessions goes on with the placement estimate
# after its first change: on R29 it took 384 misses to +12 ps with four
# buffers, and the extracted view still showed them. The hold misses left
# on the routed database get HB4 delay cells in front of the register input,
# as many as the miss needs at about 25 ps each at FF and as the pin's setup
# slack allows at about 90 ps each at SS. Their nets are routed in this
# session, which keeps every other wire.
set mend_cell [get_lib_cells */HB4xp67_ASAP7_75t_R]
set mended 0
for {set round 1} {$round <= 2} {incr round} {
  set misses {}
  foreach pin [all_registers -data_pins] {
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= 5.0} continue
    set count [expr {min(4, int(ceil((5.0 - $hold) / 25.0)))}]
    if {[string is double -strict $setup]} {
      set count [expr {min($count, int(($setup - 20.0) / 90.0))}]
    }
    if {$count > 0} { lappend misses [get_full_name $pin] $count }
  }
  puts "eco route: hold mend round $round, [expr {[llength $misses] / 2}] register inputs"
  if {![llength $misses]} break

  global_route -start_incremental -allow_congestion
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  set rewire [dict create]
  foreach {name count} $misses {
    set pin [get_pins $name]
    dict set rewire [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $mend_cell -load_pins $pin \
        -buffer_name hold_mend_$mended -net_name hold_mend_$mended
      dict set rewire hold_mend_$mended 1
      incr mended
    }
  }

  # Only the delay cells move in legalization
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose

  foreach name [dict keys $rewire] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: no net $name to route again" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$drt_args
  routed_parasitics
  summary "hold mend round $round"
}
puts "eco route: $mended hold mend cells"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/5_4_eco.odb
