# ============================================================================
# flat_timing.tcl : flat timing of the top with its eight lanes
# ============================================================================
#
# TOP_NETLIST=<v> LANE_NETLIST=<v> CORNER=SS|TT|FF MODE=func|shift
# [TOP_SPEF=<spef> LANE_SPEF=<spef>] sta -no_init -exit scripts/flat_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

proc give_up {detail} {
  puts "FAIL  flat_timing            $detail"
  exit 1
}
foreach name {TOP_NETLIST LANE_NETLIST CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
foreach name {TOP_NETLIST LANE_NETLIST} {
  if {![file exists $::env($name)]} { give_up "no file $::env($name)" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves every corner. The lane's
# abstract is not read, so its netlist is linked in each instance.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }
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
# Netlists and parasitics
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

set routed [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""}]
if {$routed} {
  if {![info exists ::env(LANE_SPEF)] || ![file exists $::env(LANE_SPEF)]} { give_up "TOP_SPEF needs LANE_SPEF" }
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  set parasitics "SPEF on the top and each lane"
} else {
  set parasitics "no parasitics, ideal clocks"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set sdc constraints/spg_top_$mode.sdc
if {![file exists $sdc]} { give_up "no constraints for mode $mode" }
set ::clock_tree_built $routed
if {[catch {read_sdc $sdc} message]} { give_up "$sdc: $message" }
if {$routed} { set_propagated_clock [all_clocks] }

puts "flat_timing: spg_top with [llength $lanes] lanes, mode $mode, corner $corner, $parasitics"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set failures 0
puts [format "%-6s %-6s %-6s %10s %12s  %s" mode corner check "worst ps" "total ps" "worst endpoint"]
# Path ends are read before any other query, which would free them
foreach {check delay} {setup max hold min} {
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

if {$failures} {
  puts "flat_timing: FAIL ($failures of 2 items, mode $mode, corner $corner)"
  exit 1
}
puts "flat_timing: PASS (mode $mode, corner $corner)"
exit 0
