# ============================================================================
# eco.tcl : repair of the routed top on extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set ::mode  $::env(ECO_MODE)
set mode    $::mode

# The extraction and function sessions read the routed database and leave
# it as it is, so that the stage can run again; the shift session goes on
# from the function session's output
read_db [expr {$mode eq "shift" ? "$results/5_4_eco_func.odb" : "$results/5_3_fillcell.odb"}]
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
# Extraction rewrites the wires in a form that the detailed router no
# longer reads as routed: on R40's routed top it then found 391,532
# violations at 20% of its first pass, against 96 without extraction. The
# extraction therefore runs in a session of its own, which writes only the
# SPEF.
set ::spef $results/5_4_eco_extracted.spef
set spef   $::spef
if {$mode eq "extract"} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# Each net that the repair makes or changes takes the placement estimate,
# and every other net its extracted parasitics. The global router stays out
# of the repair: with its estimate, R20's setup repair stopped on GRT-0229
# (edge usage 65535) and GRT-0703 in the router's own update. A net whose
# pins changed keeps its name, so the whole SPEF read back over the
# estimate gave such nets their old wires: on R28 repair then met the same
# slew misses in each round and buffered them again.
proc vt_twins {first second} {
  expr {[regsub {_ASAP7_75t_(R|L|SL)$} $first {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $second {}]}
}
proc kept_nets {} {
  set kept [dict create]
  set moved [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::routed $name]} {
      lassign [dict get $::routed $name] master location orient
      if {[vt_twins $master [[$inst getMaster] getName]] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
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
# Skew of the top's core_clk registers
# ----------------------------------------------------------------------------
# The trunk and tree pass the falling edge up to 48 ps later than the rising
# one at SS, so the falling-edge registers arrive last, and R40's skew was 89.0 ps
# against the 80 ps target. Each leaf buffer whose earliest register lies
# more than 72 ps before the latest one takes a slower Vt, L and then R if
# needed. A Vt twin has the same pins, so its wires and parasitics stay.
# An SRAM's clock buffer hangs on the register tree and moves with it.
proc core_clk_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set odb_master [[ord::get_db] findMaster $master]
    if {[string match ICG* $master] || ($odb_master ne "NULL" && [$odb_master isBlock])} continue
    if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    dict set sinks [get_full_name $pin] [regexp {^(SDFL|DFFL)} $master]
  }
  return $sinks
}
proc sink_arrival {pin falling} {
  set arrival [get_property [get_pins $pin] arrival_max_[expr {$falling ? "fall" : "rise"}]]
  expr {$falling ? $arrival - [get_property [get_clocks core_clk] period] / 2.0 : $arrival}
}
proc skew_figure {sinks} {
  set arrivals [lmap {pin falling} $sinks { sink_arrival $pin $falling }]
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  format "%.1f ps (%.1f to %.1f ps over %d registers)" [expr {$high - $low}] $low $high [llength $arrivals]
}

if {$mode eq "func"} {
  set skew_target 72.0
  set sinks  [core_clk_sinks]
  set latest [tcl::mathfunc::max {*}[lmap {pin falling} $sinks { sink_arrival $pin $falling }]]
  puts "eco func: core_clk skew [skew_figure $sinks]"

  # Leaf buffers that drive registers, dummy loads and SRAM clock buffers only
  set leaves [dict create]
  dict for {pin falling} $sinks {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] == 1} { dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin $falling }
  }
  set swapped 0
  dict for {leaf leaf_sinks} $leaves {
    set cell [get_cells $leaf]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set others 0
    foreach load $loads {
      set name [get_full_name $load]
      if {![dict exists $leaf_sinks $name] && ![string match clkload* $name] && ![string match sram_clock_* $name]} { incr others }
    }
    if {$others} continue
    set inst [$block findInst $leaf]
    if {![regexp {^(.*_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> base]} continue
    foreach vt {L R} {
      set earliest [tcl::mathfunc::min {*}[lmap {pin falling} $leaf_sinks { sink_arrival $pin $falling }]]
      if {$latest - $earliest <= $skew_target} break
      $inst swapMaster [[ord::get_db] findMaster $base$vt]
      incr swapped
    }
  }
  puts "eco func: $swapped Vt swaps on leaf buffers, core_clk skew [skew_figure $sinks]"
}

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------
# Scan stitching adds each chain's output gate after the port buffers, so 26
# scan_out ports were driven by their gate on R40. Every output port that
# no buffer drives gets one beside its pin.
if {$mode eq "func"} {
  set port_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue

    set buffer [odb::dbInst_create $block $port_cell port_buffer_$buffered]
    set inner  [odb::dbNet_create $block port_buffer_$buffered]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "eco func: $buffered output ports buffered"
  annotate
}

# ----------------------------------------------------------------------------
# Lane clock delay
# ----------------------------------------------------------------------------
# The trunk passes the falling edge about 35 ps late to the lanes' pins at
# SS, which the lanes' falling-edge rank takes off the crossing's setup at
# the 40 ps end of the window. R40 missed that end flat in the lanes whose
# T - d was 265 to 281 ps at SS. Each lane whose T - d lies above 255 ps
# gets delay buffers in front of its lane_clk branch buffer, one for each
# 22 ps, which keeps T - d well above its lower bound of 135 ps.
if {$mode eq "func"} {
  # A clock port's own arrival is its source latency, read at the port's loads
  proc port_arrival {name} {
    set arrivals {}
    foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    tcl::mathfunc::min {*}$arrivals
  }
  set delay_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_SL] 0]
  set delayed 0
  for {set lane 0} {$lane < 8} {incr lane} {
    set trunk [expr {[get_property [get_pins u_lane$lane/core_clk] arrival_max_rise] - [port_arrival core_clk]}]
    set port  [expr {[get_property [get_pins u_lane$lane/lane_clk] arrival_max_rise] - [port_arrival lane_clk$lane]}]
    set count [expr {max(0, int(ceil(($trunk - $port - 255.0) / 22.0)))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins lane_clk${lane}_branch/A] \
        -buffer_name lane_clk${lane}_delay_$index -net_name lane_clk${lane}_delay_$index
      incr delayed
    }
    puts [format "eco func: lane %d T %.1f ps, d %.1f ps, %d delay buffers" $lane $trunk $port $count]
  }
  foreach net [$block getNets] {
    if {[string match lane_clk*_delay_* [$net getName]]} { $net setSigType CLOCK }
  }
  annotate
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
    if {[dict exists $::routed $name] && [vt_twins [lindex [dict get $::routed $name] 0] [[$inst getMaster] getName]]} {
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
