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
# Nets to route again
# ----------------------------------------------------------------------------
# A net is routed again when one of its cells is new, resized or moved, or
# when its pins differ from the routed database's (a removed buffer or
# swapped inputs)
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
puts "eco route: [dict size $changed] nets to route again"

# The router marks a net for its incremental pass when a pin joins it, so
# one pin of each changed net is joined again after its wires are removed
global_route -start_incremental -allow_congestion
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco route: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $results/5_4_eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }

# Read with the parasitics in place, for the budgets' reference register
set ::clock_tree_built 1
set flow_dir [pwd]
cd [file dirname [file dirname $::env(TOP_SDC_FILE)]]
read_sdc $::env(TOP_SDC_FILE)
cd $flow_dir
set_propagated_clock [all_clocks]
puts "eco route: routed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "eco route: max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

write_db $results/5_4_eco.odb
