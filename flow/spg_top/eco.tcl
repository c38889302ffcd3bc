# ============================================================================
# eco.tcl : repair of the routed top on extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set ::mode  $::env(ECO_MODE)
set mode    $::mode

# The function session reads the routed database and leaves it as it is, so
# that the stage can run again; the shift session goes on from its output
read_db [expr {$mode eq "func" ? "$results/5_3_fillcell.odb" : "$results/5_4_eco_func.odb"}]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] legalize.tcl]

proc summary {label} {
  puts "eco $::mode: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -format end -group_path_count 3 -digits 1
  puts "eco $::mode: max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction alone does not annotate the timer: without the SPEF read back,
# the routed R20 top read +9.8 ps of setup and no slew pin over its limit,
# against -476.5 ps and 554 pins at sign-off. The cut layers take the
# platform's via resistance, since the extraction rules carry none.
set ::spef $results/5_4_eco_extracted.spef
set spef   $::spef
if {$mode eq "func"} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Each net that the repair makes or changes takes the placement estimate,
# and every other net its extracted parasitics. The global router stays out
# of the repair: with its estimate, R20's setup repair stopped on GRT-0229
# (edge usage 65535) and GRT-0703 in the router's own update. A net whose
# pins changed keeps its name, so the whole SPEF read back over the
# estimate gave such nets their old wires: on R28 repair then met the same
# slew misses in each round and buffered them again.
proc kept_nets {} {
  set kept [dict create]
  set moved [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::routed $name]} {
      lassign [dict get $::routed $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    }
    dict set moved $name 1
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $::routed_pins $name]} continue
    set pins {}
    set same 1
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {[dict exists $moved $inst]} { set same 0; break }
      lappend pins "$inst/[[$iterm getMTerm] getName]"
    }
    if {!$same} continue
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    if {[lsort $pins] eq [dict get $::routed_pins $name]} { dict set kept [string map {\\ ""} $name] 1 }
  }
  return $kept
}

# The SPEF names its nets through a name map, and both sides are compared
# without escapes
proc annotate {} {
  set kept [kept_nets]
  set input  [open $::spef]
  set output [open $::env(RESULTS_DIR)/5_4_eco_kept.spef w]
  set names [dict create]
  set keep 1
  set count 0
  while {[gets $input line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ ""} $index]}]
      set keep [dict exists $kept $name]
      incr count $keep
    }
    if {$keep} { puts $output $line }
    if {[string match {\*END*} $line]} { set keep 1 }
  }
  close $input
  close $output
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_kept.spef }
  puts "eco $::mode: extracted parasitics on $count nets, placement estimate on the rest"
}


# ----------------------------------------------------------------------------
# Cells as routed
# ----------------------------------------------------------------------------
# Master, location and orientation of every cell and the pins of every net
# in the routed database, so that the route session can find the nets that
# the repair changed
set state $results/5_4_eco_routed_cells.tcl
if {$mode eq "func"} {
  remove_fillers
  set handle [open $state w]
  foreach inst [$block getInsts] {
    puts $handle [list dict set ::routed [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    puts $handle [list dict set ::routed_pins [$net getName] [lsort $pins]]
  }
  close $handle
}
set ::routed [dict create]
set ::routed_pins [dict create]
source $state
annotate

# The SDC counts the port budgets from the register nearest the clock's mean
# arrival, so it is read with the parasitics in place, as sign-off reads it.
# Read before them, the shift session counted the chain outputs from another
# register and found 187 hold misses (scan_out[45] -144.8 ps), where
# sign-off's worst shift output hold on R28 was -11.4 ps.
set ::clock_tree_built 1
set sdc [expr {$mode eq "func" ? $::env(TOP_SDC_FILE) : $::env(TOP_SHIFT_SDC_FILE)}]
set flow_dir [pwd]
cd [file dirname [file dirname $sdc]]
read_sdc $sdc
cd $flow_dir
set_propagated_clock [all_clocks]
summary "before repair"

# Cells that a placement hook put down as R0 in an MX row have their supply
# pins on the wrong rails (PSM-0069 in the final report). They are turned to
# their row's orientation in place.
if {$mode eq "func"} {
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set turn {R0 MX MX R0 MY R180 R180 MY}
  set turned 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set y [lindex [$inst getLocation] 1]
    if {![dict exists $row_orient $y]} continue
    set want   [dict get $row_orient $y]
    set orient [$inst getOrient]
    set fits   [expr {$want eq "R0" ? $orient in {R0 MY} : $orient in {MX R180}}]
    if {$fits} continue
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $turn $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr turned
  }
  puts "eco $mode: $turned cells turned to their row's orientation"
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells only
# ----------------------------------------------------------------------------
# R21's ECO legalized every cell, moved cells by 45,253 um in all, and its
# detailed route from the guides still had 2,387 violations at the fifth
# pass. Every cell that keeps its routed master here is locked, so that
# only new and resized cells move, into the gaps that the fillers left.
proc legalize_changed {} {
  set block [ord::get_db_block]
  set moving 0
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::routed $name] && [lindex [dict get $::routed $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    } else {
      incr moving
    }
  }
  detailed_placement
  foreach {inst status} $held { $inst setPlacementStatus $status }
  check_placement -verbose
  puts "eco $::mode: $moving new or resized cells legalized"
  annotate
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The HB delay cells serve hold repair only, as in the tree step. A second
# setup repair follows legalization, which moves the new cells up to the
# next free sites in the crowded north rows.
# Design repair estimates every net again from the placement, which drops
# the extracted parasitics: after it, R29's hold repair saw -14.1 ps where
# the extracted view showed -78.9 ps, and left that miss. The parasitics
# are therefore set again after each repair command.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
proc repair_round {label} {
  repair_design -slew_margin 20 -cap_margin 20
  annotate
  repair_timing -setup -setup_margin 20 -repair_tns 100
  annotate
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $::delay_cells
  legalize_changed
  summary "$label round, placement estimate for changed nets"
}
set ::delay_cells $delay_cells
repair_round first
repair_round second

write_db $results/5_4_eco_$mode.odb
