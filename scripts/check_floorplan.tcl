# ============================================================================
# check_floorplan.tcl : floorplan, pin, macro, scan and layer checks
# ============================================================================

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_ODB
# naming the database and the flow's settings (DESIGN_NAME, MAX_ROUTING_LAYER,
# SCAN_EXCLUDE, MACRO_ROWS_HALO_X/Y, SDC_FILE, the Liberty lists) in the
# environment. CHECK_PRE_TCL, when set, is sourced after the database is
# read. CHECK_SDC replaces SDC_FILE.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]

if {[info exists ::env(CHECK_PRE_TCL)] && $::env(CHECK_PRE_TCL) ne ""} {
  source $::env(CHECK_PRE_TCL)
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set targets {
  spg_lane {utilization 52 top_layer M5 supply_layer M5 free_endpoints {*/SE scan_out*}}
  spg_top  {utilization 53 top_layer M7 supply_layer M7 free_endpoints {*/SE u_lane*/scan_en u_lane*/scan_mode scan_out*}}
}
if {![dict exists $targets $level]} {
  puts "check_floorplan: no targets for $level"
  exit 2
}
set target [dict get $targets $level]

set failures 0
proc verdict {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} { ord::dbu_to_microns $value }

# Chains run from a scan_in port, or a block's chain output, to SI, and from
# each flop's output to the next SI, through any buffers and inverters
proc chain_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return {none {}} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [list none [$net getName]] }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]}      { return [list block [$inst getName]] }
    if {[$master isSequential]} { return [list flop $inst] }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { lappend inputs $candidate }
    }
    if {[llength $inputs] != 1} { return [list gate [$inst getName]] }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none [$net getName]]
}

set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]
puts "check_floorplan: $level, die [format %.3f $width] x [format %.3f $height] um, [file tail $::env(CHECK_ODB)]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The flow's own SDC, read against this netlist. STA only warns when a name
# matches nothing, so the warnings are counted.
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
set unmatched [lsearch -all -inline -regexp [split $sdc_log "\n"] {STA-[0-9]+\].*(not found|no valid objects)}]
if {$failed} { lappend unmatched $message }
verdict sdc_matches [expr {![llength $unmatched]}] \
  "[file tail $sdc]: [llength $unmatched] warnings or errors [lrange $unmatched 0 2]"

# The flow's SDC leaves scan control free, so that shift paths get hold
# repair. The scan enables and chain outputs it leaves untimed are timed by
# the sign-off shift SDC. check_setup also lists pins whose only path is a
# set_max_delay from an unclocked port (the reset synchronizers), so a pin
# with a finite slack counts as timed, and so does a pin tied to a constant
# (the unused SJ bits of each lane).
set free_patterns [dict get $target free_endpoints]
proc timed {pin} {
  if {$pin eq "NULL"} { return 0 }
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}
proc tied {pin} {
  if {$pin eq "NULL" || [catch {get_nets -quiet -of_objects $pin} net]} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
  }
  return 0
}

# check_setup misses an output port that has lost its output delay, so the
# outputs and register data pins are read one by one as well
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set candidates {}
foreach line [split $setup_log "\n"] {
  if {[string match "  *" $line]} { dict set candidates [string trim $line] [sta::find_pin [string trim $line]] }
}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  dict set candidates [get_full_name $pin] $pin
}
set free 0
set unconstrained {}
dict for {name pin} $candidates {
  set allowed 0
  foreach pattern $free_patterns {
    if {[string match $pattern $name]} { set allowed 1 }
  }
  # A chain's first SI is bounded by the functional SDC, not the flow's
  if {!$allowed && [string match */SI $name] && ![timed $pin]} {
    lassign [chain_source [sta::sta_to_db_pin $pin]] kind source
    set allowed [expr {$kind eq "port" && [string match scan_in* $source]}]
  }
  if {$allowed} {
    incr free
  } elseif {![timed $pin] && ![tied $pin]} {
    lappend unconstrained $name
  }
}
verdict constrained_endpoints [expr {![llength $unconstrained]}] \
  "[llength $unconstrained] unconstrained endpoints, $free scan endpoints left free [lrange $unconstrained 0 4]"

# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------
# Taken from the floorplan database beside the checked one, because
# placement adds buffers. Cell area (taps left out) over row area.
set floorplan_odb [file join [file dirname $::env(CHECK_ODB)] 2_floorplan.odb]
if {[file exists $floorplan_odb] && [file normalize $floorplan_odb] ne [file normalize $::env(CHECK_ODB)]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
} else {
  set floorplan_block $block
}

set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$floorplan_block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set goal [dict get $target utilization]
verdict utilization [expr {abs($utilization - $goal) <= 1.5}] \
  [format "%.1f%% of %.0f um2 rows (target %d%% +/- 1.5)" $utilization $row_area $goal]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
  set best [lindex $distances 0]
  set nearest [lindex $distances 1]
  foreach {name distance} $distances {
    if {$distance < $nearest} { set best $name; set nearest $distance }
  }
  return $best
}

if {$level eq "spg_lane"} {
  set sides {
    south {lane_clk dac_code*}
    north {core_clk rst_n cfg_* ctl_* mod_* pm_* sts_* scan_*}
  }
} else {
  set sides {
    south {lane_clk* dac_code*}
    north {core_clk core_rst_n apb_* trig_in* mark_out* stat_out* scan_*}
  }
}

set misplaced {}
set unplaced  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $edge }
    }
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
  } elseif {$wanted eq ""} {
    lappend misplaced "$name (no side given)"
  } elseif {[side $bterm] ne $wanted} {
    lappend misplaced "$name ([side $bterm], not $wanted)"
  }
}
verdict pin_sides [expr {![llength $misplaced] && ![llength $unplaced]}] \
  "[llength $misplaced] misplaced, [llength $unplaced] unplaced [lrange [concat $misplaced $unplaced] 0 4]"

# Signal pins must stay clear of the supply straps on their layer
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      lappend straps [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set shorted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq $layer && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend shorted [$bterm getName]
        }
      }
    }
  }
}
verdict pin_straps [expr {![llength $shorted]}] "[llength $shorted] pins on a supply strap [lrange $shorted 0 4]"

# DAC bits run west to east in sample order, lane_clk at the centre
proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
if {$level eq "spg_lane"} {
  set out_of_order {}
  for {set bit 1} {$bit < 192} {incr bit} {
    if {[pin_x "dac_code\[$bit\]"] <= [pin_x "dac_code\[[expr {$bit - 1}]\]"]} {
      lappend out_of_order "dac_code\[$bit\]"
    }
  }
  verdict dac_order [expr {![llength $out_of_order]}] \
    "[llength $out_of_order] bits west of their predecessor [lrange $out_of_order 0 4]"

  set offset [expr {abs([um [pin_x lane_clk]] - $width / 2)}]
  verdict lane_clk_centre [expr {$offset <= 0.05 * $width}] \
    [format "%.2f um from the centre (limit %.2f)" $offset [expr {0.05 * $width}]]
} else {
  set out_of_order {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set clock [um [pin_x lane_clk$lane]]
    set lane_inst [$block findInst u_lane$lane]
    if {$lane_inst eq "NULL"} { lappend out_of_order "u_lane$lane missing"; continue }
    set box [$lane_inst getBBox]
    if {$clock < [um [$box xMin]] || $clock > [um [$box xMax]]} {
      lappend out_of_order "lane_clk$lane not below u_lane$lane"
    }
  }
  verdict lane_pins [expr {![llength $out_of_order]}] "[llength $out_of_order] off [lrange $out_of_order 0 4]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set halo_x [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 2}]
set halo_y [expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : 2}]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]

# Lanes are unmirrored, and SRAM pins face west, so every macro is R0
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_orient {}
set crowded    {}
set outside    {}
set off_grid   {}
foreach macro $macros {
  set name   [$macro getName]
  set orient [$macro getOrient]
  if {$orient ne "R0" || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_orient "$name $orient [$macro getPlacementStatus]"
  }

  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside $name
  }
  lassign [$macro getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend off_grid "$name ([um $x] [um $y])"
  }

  # No row may reach into the keep-out around a macro
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo_x + 0.01}]
  set x1 [expr {[um [$box xMax]] + $halo_x - 0.01}]
  set y0 [expr {[um [$box yMin]] - $halo_y + 0.01}]
  set y1 [expr {[um [$box yMax]] + $halo_y - 0.01}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[um [$rbox xMax]] > $x0 && [um [$rbox xMin]] < $x1 && [um [$rbox yMax]] > $y0 && [um [$rbox yMin]] < $y1} {
      lappend crowded "$name: [$row getName]"
      break
    }
  }
}
set overlapping {}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend overlapping "[$first getName]/[$second getName]"
    }
  }
}

if {[llength $macros]} {
  verdict macro_orientation [expr {![llength $bad_orient]}] \
    "[llength $macros] macros, [llength $bad_orient] not R0 and fixed [lrange $bad_orient 0 4]"
  verdict macro_inside_die [expr {![llength $outside]}] "[llength $outside] outside the die [lrange $outside 0 4]"
  verdict macro_grid [expr {![llength $off_grid]}] \
    "[llength $off_grid] off the [um $grid] um manufacturing grid [lrange $off_grid 0 4]"
  verdict macro_overlap [expr {![llength $overlapping]}] "[llength $overlapping] overlapping pairs [lrange $overlapping 0 4]"
  verdict macro_keepout [expr {![llength $crowded]}] \
    "halo $halo_x x $halo_y um, [llength $crowded] macros with rows inside [lrange $crowded 0 4]"
} else {
  foreach item {macro_orientation macro_inside_die macro_grid macro_overlap macro_keepout} { verdict $item 1 "no macros" }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Every supply pin of every cell and macro is on a supply net of its own kind
set floating {}
set supply_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_count
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_connections [expr {![llength $floating]}] \
  "$supply_count supply pins, [llength $floating] not on a supply net [lrange $floating 0 4]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set plain {}
set kept  0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { lappend scan_flops $inst; continue }
  if {![string match DFF* $master]} continue
  set listed 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} { set listed 1 }
  }
  if {$listed} { incr kept } else { lappend plain "[$inst getName] ($master)" }
}
verdict scan_swap [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, $kept listed synchronizer flops, [llength $plain] others [lrange $plain 0 4]"

# A chain port that reaches a block's pin leads that block's own chain
proc reaches_block {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    set inputs 0
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { incr inputs }
    }
    set output [$inst findITerm Y]
    if {$depth < 64 && $inputs == 1 && $output ne "NULL" && [$output getNet] ne "NULL"} {
      if {[reaches_block [$output getNet] [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

set next     {}
set heads    {}
set started  {}
set unlinked {}
set loose    {}
set forks    {}
foreach inst $scan_flops {
  lassign [chain_source [$inst findITerm SI]] kind source
  switch $kind {
    flop {
      if {$source eq $inst} {
        lappend unlinked [$inst getName]
      } elseif {[dict exists $next [$source getName]]} {
        lappend forks [$source getName]
      } else {
        dict set next [$source getName] $inst
      }
    }
    port    { lappend heads $inst; dict lappend started $source $inst }
    block   { lappend heads $inst }
    default { lappend loose "[$inst getName] ($kind $source)" }
  }
}

set stitched [expr {[llength $unlinked] < [llength $scan_flops]}]
set required [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED)}]
if {!$stitched} {
  verdict scan_chains [expr {!$required}] \
    "not stitched, every SI on its own flop's output (limit 350[expr {$required ? ", chains required" : ""}])"
} else {
  set longest 0
  set reached 0
  foreach head $heads {
    set inst   $head
    set length 1
    while {[dict exists $next [$inst getName]] && $length <= [llength $scan_flops]} {
      set inst [dict get $next [$inst getName]]
      incr length
    }
    incr reached $length
    set longest [expr {max($longest, $length)}]
  }
  set faults {}
  if {![llength $heads]}         { lappend faults "no chain starts at a scan_in port" }
  if {[llength $unlinked]}       { lappend faults "[llength $unlinked] flops off every chain, first [lrange $unlinked 0 2]" }
  if {[llength $loose]}          { lappend faults "[llength $loose] SI pins fed from no flop or port, first [lrange $loose 0 2]" }
  if {[llength $forks]}          { lappend faults "[llength $forks] flops feed two SI pins, first [lrange $forks 0 2]" }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] || [$bterm getNet] eq "NULL"} continue
    if {[dict exists $started $name]} {
      if {[llength [dict get $started $name]] > 1} { lappend faults "$name starts [llength [dict get $started $name]] chains" }
    } elseif {![reaches_block [$bterm getNet] 0]} {
      lappend faults "$name starts no chain"
    }
  }
  if {$reached != [llength $scan_flops]} {
    lappend faults "chains from the ports reach $reached of [llength $scan_flops] scan flops"
  }
  verdict scan_chains [expr {![llength $faults] && $longest <= 350}] \
    "[llength $heads] chains, longest $longest flops (limit 350)[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_layer [dict get $target top_layer]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set setting [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend high "[$bterm getName] [$layer getName]" }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::dbWire_getShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend high "[$net getName] wire [$layer getName]"; break }
  }
}
verdict routing_layers [expr {$setting eq $top_layer && ![llength $high]}] \
  "MAX_ROUTING_LAYER $setting (want $top_layer), [llength $high] pins or wires above [lrange $high 0 4]"

set supply_layer [dict get $target supply_layer]
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set supply_pins [[$box getTechLayer] getName] 1 }
  }
}
verdict supply_pins [expr {[dict keys $supply_pins] eq [list $supply_layer]}] \
  "on [expr {[dict size $supply_pins] ? [dict keys $supply_pins] : {no layer}}] (want $supply_layer)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
