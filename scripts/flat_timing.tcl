# ============================================================================
# flat_timing.tcl : flat timing of the top with its eight lanes
# ============================================================================
#
# STAGE=routed|placed TOP_NETLIST=<v> LANE_NETLIST=<v> LANE_SPEF=<spef>
# [TOP_SPEF=<spef>] CORNER=SS|TT|FF MODE=func|shift
# sta -no_init -exit scripts/flat_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

set lanes   {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set offsets {40 160}

# flat_clock.tcl sources this file for the same loading
if {![info exists flat_script]} { set flat_script flat_timing }

set failures 0
set items    0
proc give_up {detail} {
  puts [format "FAIL  %-22s %s" $::flat_script $detail]
  exit 1
}

foreach name {STAGE TOP_NETLIST LANE_NETLIST LANE_SPEF CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set stage  $::env(STAGE)
set corner $::env(CORNER)
set mode   $::env(MODE)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]

# A routed run without the top's parasitics must not pass as a placed one
switch $stage {
  routed { if {$top_spef eq ""} { give_up "STAGE routed needs TOP_SPEF" } }
  placed { if {$top_spef ne ""} { give_up "STAGE placed takes no TOP_SPEF" } }
  default { give_up "unknown STAGE $stage" }
}
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(LANE_SPEF) {*}$top_spef] {
  if {![file exists $file]} { give_up "no file $file" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves every corner. The lane's
# abstract is not read, so its netlist is linked in each instance. Message
# 1212 is the kit's timing groups on output ports, as the platform has it.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
    if {[llength $files] != 1} { give_up "no $group $vt liberty at corner $corner" }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design spg_top} message]} { give_up "link failed: $message" }

# Every lane instance must hold the lane's registers, not an empty shell
set registers {}
foreach register [all_registers -cells] {
  if {[regexp {^(u_lane[0-7])/} [get_full_name $register] -> lane]} { dict incr registers $lane }
}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    give_up "$lane is not linked to the lane netlist"
  }
  if {![dict exists $registers $lane]} { give_up "$lane holds no register" }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$stage eq "routed"} { read_spef $top_spef }
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# A lane SPEF whose names differ from the netlist leaves nets bare without
# an error, so every connection from a driver to a load must be annotated.
# Before routing the top has no parasitics, and only connections within a
# lane are held to it.
proc owner {name} {
  expr {[regexp {^(u_lane[0-7])/} $name -> lane] ? $lane : "top"}
}
proc held {driver load} {
  expr {$::stage eq "routed" || ([owner $driver] ne "top" && [owner $driver] eq [owner $load])}
}
proc loads {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { lappend found [get_full_name $other] }
  }
  $iterator finish
  return $found
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[llength [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $annotation]] != 2} {
  give_up "no parasitic annotation report"
}
set bare {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section ne "whole" || ($stage eq "placed" && [owner $driver] eq "top")} continue
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} { give_up "unannotated driver $driver is not in the netlist" }
    foreach load [loads $pin] {
      if {[held $driver $load]} { lappend bare "$driver -> $load" }
    }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    if {[held $driver $load]} { lappend bare "$driver -> $load" }
  }
}
if {[llength $bare]} {
  give_up "[llength $bare] loads without parasitics from their driver [lrange $bare 0 2]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Before the top's tree is built its clock nets must act as ideal wires
# between the ports and the lanes' trees. With no parasitics that needs
# ideal port drivers, so the placed stage reads the SDC as the views do.
# The lanes' clocks then arrive early by the port driver and the lanes'
# port wires, which only the top's SPEF joins to their trees.
set sdc constraints/spg_top_$mode.sdc
if {![file exists $sdc]} { give_up "no constraints for mode $mode" }
set ::clock_tree_built 1
set ::spg_ideal_inputs [expr {$stage eq "placed"}]
# Port budgets count from the top's own registers, as when the lanes are
# read as macros (constraints/spg_budget.tcl)
set ::spg_top_registers_only 1
if {[catch {read_sdc $sdc} message]} { give_up "$sdc: $message" }
set_propagated_clock [all_clocks]

# The shift SDC holds scan_mode at 1, which flat reaches the lanes' clock
# gates as a test enable, and OpenSTA passes no edge through an ASAP7 gate
# held so. Here scan_mode is held only at the gates in front of the DAC
# pins, at the value it has there, and left free in the lanes as their own
# shift SDC leaves it.
proc net_driver {net} {
  if {![llength $net]} { return {} }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return {} }
  return [lindex $drivers 0]
}
proc single_input_driver {pin} {
  net_driver [get_nets -quiet -of_objects $pin]
}
proc scan_mode_polarity {pin} {
  set inverted 0
  # Placement's buffer tree from the scan_mode port to the 1,536 DAC gates
  # was 13 cells deep on R27
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] && [llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
      if {[get_full_name [get_ports -of_objects $net -filter "direction == input"]] eq "scan_mode"} { return $inverted }
      return {}
    }
    set driver [single_input_driver $pin]
    if {$driver eq ""} { return {} }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} { return {} }
    if {[string match INV* [get_property $cell ref_name]]} { set inverted [expr {!$inverted}] }
    set pin [lindex $inputs 0]
  }
  return {}
}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
  set held 0
  foreach port [get_ports dac_code*] {
    # A port's net carries the port's name
    set pin [net_driver [get_nets -quiet [get_full_name $port]]]
    while {$pin ne ""} {
      set cell [get_cells -of_objects $pin]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] > 1} break
      set pin [single_input_driver [lindex $inputs 0]]
    }
    if {$pin eq ""} { give_up "no gate found in front of [get_full_name $port]" }
    set found 0
    foreach input $inputs {
      set inverted [scan_mode_polarity $input]
      if {$inverted eq ""} continue
      set_case_analysis [expr {$inverted ? 0 : 1}] $input
      incr found
    }
    if {$found != 1} { give_up "[get_full_name $port]: $found scan_mode inputs at [get_full_name $cell]" }
    incr held
  }
  puts "$flat_script: scan_mode held at the gates of $held DAC pins"

  # Every other load of scan_mode in the top (the reset synchronizers'
  # second stages, the pattern controllers) takes the value that the shift
  # SDC gives the port, as at sign-off. Left free, the path from scan_mode
  # into the synchronizers' second stage missed hold flat on R42 (-24.7 ps
  # at FF), a path that no mode has, since scan_mode is steady in shift.
  # The lanes' scan_mode pins stay free.
  set top_loads 0
  set shown 0
  # A port's net carries the port's name
  set net [get_nets -quiet scan_mode]
  if {![llength $net]} { give_up "no net of the scan_mode port" }
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      # The port itself has no cell, and a lane's pin leads into the lane
      if {[string first / [get_full_name $pin]] < 0 || [get_property $pin is_hierarchical]} continue
      set cell [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && [regexp {^(BUF|HB[1-4]|INV)} [get_property $cell ref_name]]} {
        set flip [string match INV* [get_property $cell ref_name]]
        lappend queue [list [get_nets -of_objects $outputs] [expr {$inverted ^ $flip}]]
        continue
      }
      set_case_analysis [expr {$inverted ? 0 : 1}] $pin
      if {[regexp {reset_sync|pattern_ctrl} [get_full_name $cell]] && [incr shown] <= 12} {
        puts "$flat_script: scan_mode held at [get_full_name $pin] = [expr {$inverted ? 0 : 1}]"
      }
      incr top_loads
    }
  }
  if {!$top_loads} { give_up "no load of scan_mode found in the top" }
  puts "$flat_script: scan_mode held at $top_loads of the top's own loads"

  # The held loads must leave every scan flop on scan_clk
  set unclocked 0
  set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
    set edge [expr {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {"scan_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}] ||
        ![string is double -strict $arrival] || $arrival < -1e20} { incr unclocked }
  }
  if {$unclocked} { give_up "$unclocked of [llength $flops] scan flops lose scan_clk once scan_mode is held" }
  puts "$flat_script: scan_clk still reaches all [llength $flops] scan flops"
}

if {$stage eq "routed"} {
  set parasitics "SPEF on the top and each lane"
} else {
  set parasitics "lane SPEF only, top clock nets and inputs ideal"
}
puts "$flat_script: spg_top with [llength $lanes] lanes, $stage, mode $mode, corner $corner, $parasitics"
if {$flat_script ne "flat_timing"} return

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts [format "%-6s %-6s %-6s %10s %12s  %s" mode corner check "worst ps" "total ps" "worst endpoint"]
# Path ends are read before any other query, which would free them
foreach {check delay} {setup max hold min} {
  incr items
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    incr failures
    puts [format "%-6s %-6s %-6s %10s %12s  FAIL no constrained path" $mode $corner $check - -]
    continue
  }
  set endpoint [get_full_name [[lindex $ends 0] pin]]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set passed [expr {$slack >= 0}]
  if {!$passed} { incr failures }
  puts [format "%-6s %-6s %-6s %10.1f %12.1f  %s %s" $mode $corner $check $slack $total \
    [expr {$passed ? "PASS" : "FAIL"}] $endpoint]
}

# In shift, the worst paths from scan_en are shown apart, since scan_en
# reaches every scan-enable pin of the top and of the lanes. They are part
# of the setup and hold items above, so they are no items of their own.
if {$mode eq "shift"} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts [format "%-6s %-6s %-6s %10s  from scan_en: no path" $mode $corner $check -]
      continue
    }
    set path [lindex $ends 0]
    puts [format "%-6s %-6s %-6s %10.1f  from scan_en to %s" $mode $corner $check \
      [get_property $path slack] [get_full_name [$path pin]]]
  }
}

# ----------------------------------------------------------------------------
# Lane crossings at each end of the window
# ----------------------------------------------------------------------------
# In shift mode every port carries scan_clk, so there is no crossing. In
# the table, in is core_clk to the lane's clock and out the way back.
proc worst {from to delay} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set path [lindex $ends 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
       [get_full_name [get_property $path endpoint]]
}

if {$mode eq "func"} {
  puts ""
  puts [format "%-8s %-8s %-10s %10s %10s %10s %10s" offset lane clock "in setup" "in hold" "out setup" "out hold"]
  set misses {}
  foreach offset $offsets {
    set_clock_latency -source $offset [get_clocks lane_clk*]
    foreach lane $lanes {
      set clock lane_clk[string index $lane end]
      set row {}
      foreach {from to} [list core_clk $clock $clock core_clk] {
        foreach delay {max min} {
          incr items
          set result [worst $from $to $delay]
          if {![llength $result]} {
            incr failures
            lappend row -
            lappend misses "$offset ps $from to $to [expr {$delay eq "max" ? "setup" : "hold"}]: no path"
            continue
          }
          lassign $result slack start end
          lappend row [format %.1f $slack]
          if {$slack < 0} {
            incr failures
            lappend misses [format "%d ps %s to %s %s: %.1f ps, %s -> %s" $offset $from $to \
              [expr {$delay eq "max" ? "setup" : "hold"}] $slack $start $end]
          }
        }
      }
      puts [format "%-8s %-8s %-10s %10s %10s %10s %10s" "$offset ps" $lane $clock {*}$row]
    }
  }
  set passed [expr {![llength $misses]}]
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] crossing_slack \
    "[expr {[llength $offsets] * [llength $lanes] * 4}] items at $corner, [llength $misses] missed"]
  foreach miss $misses { puts "      $miss" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "flat_timing: FAIL ($failures of $items items, $stage, mode $mode, corner $corner)"
  exit 1
}
puts "flat_timing: [expr {$stage eq "routed" ? "PASS" : "PLACED"}] ($items items, $stage, mode $mode, corner $corner)"
exit 0
