# ============================================================================
# cts_repair.tcl : SRAM clocks, trunk balance, lane clocks and repair
# ============================================================================

source [file join [file dirname [info script]] trunk.tcl]
set block      [ord::get_db_block]
set db         [ord::get_db]
set delay_cell BUFx4_ASAP7_75t_SL
set lanes      {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM joins the leaf net of the falling-edge registers that launch its
# address, so that the half-cycle launch is measured against one leaf. A
# buffer of its own drives the SRAM pin: joined directly, two SRAMs on one
# leaf took its flops' clock slew to 64 ps at TT, over the 60 ps limit.
set sram_clock_cell [$db findMaster BUFx4_ASAP7_75t_SL]
set index 0
foreach name $::sram_clock_pins {
  set sram [$block findInst $name]
  set prefix [string map {u_pattern_ram.u_ram u_pattern_ctrl.ram_addr u_jitter_ram.u_ram u_jitter.ram_addr} $name]
  set leaf ""
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      set leaf [[$inst findITerm CLK] getNet]
      break
    }
  }
  if {$leaf eq ""} { error "cts repair: no address register found for $name" }
  set pin    [$sram findITerm clk]
  set buffer [odb::dbInst_create $block $sram_clock_cell sram_clock_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
  puts "cts repair: $name clock on [$leaf getName] through [$buffer getName]"
}

# ----------------------------------------------------------------------------
# Scan enable to the lanes
# ----------------------------------------------------------------------------
# In shift, scan_en must reach the lanes' falling-edge rank half a scan_clk
# period after the tester's 4 ns, less the lane's own enable tree. The lanes
# get a trunk of their own, built like the core_clk trunk without its taps
# and pin buffers, so that the top's enable fanout tree, which the repair
# below holds to the flow SDC's bound, does not also carry them.
set enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set enable [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
if {$enable eq ""} { error "cts repair: scan_en has no port buffer" }
foreach lane $lanes { [[$block findInst u_lane$lane] findITerm scan_en] disconnect }
build_trunk scan_enable $enable scan_en
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} { $net setSigType SIGNAL }
}
detailed_placement

# ----------------------------------------------------------------------------
# Tree as built
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell ref_name] eq "spg_lane"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}

# ----------------------------------------------------------------------------
# Lane clock branches
# ----------------------------------------------------------------------------
# Each lane pin hangs on its port through one buffer and nothing else delays
# it. The DAC output registers stay on the port, ahead of that buffer, on the
# tree that the builder made for them.
set branch_cell [$db findMaster BUFx4_ASAP7_75t_SL]
foreach lane $lanes {
  set port [$block findBTerm lane_clk$lane]
  set branch [odb::dbInst_create $block $branch_cell lane_clk${lane}_branch]
  set net [odb::dbNet_create $block lane_clk${lane}_branch]
  $net setSigType CLOCK
  [$branch findITerm A] connect [$port getNet]
  [$branch findITerm Y] connect $net
  [[$block findInst u_lane$lane] findITerm lane_clk] connect $net
  set box [$port getBBox]
  $branch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]
  $branch setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk balance
# ----------------------------------------------------------------------------
# The trunk is balanced on global-route parasitics. On R23's placement the
# placement estimate put the lanes' core_clk pins at 231 to 240 ps, and
# global route of the same tree at 303 to 409 ps, because the estimate
# lumps the long nets' resistance. Delay buffers go in front of the early
# lanes' pin buffers until every lane pin is within 10 ps of the latest. The
# new buffers' short nets have no route and count as ideal wires here.
source [file join [file dirname [info script]] grt_setup.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
proc lane_pins {} {
  lmap lane {0 1 2 3 4 5 6 7} { pin_arrival u_lane$lane/core_clk }
}
set latest [tcl::mathfunc::max {*}[lane_pins]]
foreach lane $lanes {
  set pin [get_pins core_clk_trunk_pin$lane/A]
  set added 0
  while {[pin_arrival u_lane$lane/core_clk] < $latest - 10 && $added < 30} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name core_clk_trunk_pin${lane}_delay_$added -net_name core_clk_trunk_pin${lane}_delay_$added
    incr added
    estimate_parasitics -global_routing
  }
}
set trunk [lane_pins]
puts [format "cts repair: lanes' core_clk pins %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$trunk] [tcl::mathfunc::max {*}$trunk]]

# The top's registers are centred on the lanes' core_clk sinks, which sit
# the lane's own core_clk insertion (SPG_LANE_CORE_SINK) after its pin. Each
# region's tree is delayed at its tap until its registers' mean reaches
# that time, so that core_clk keeps its skew across the hierarchy.
proc region_means {} {
  set total [dict create]
  set count [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock [get_clocks core_clk] -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set region [region_of [ord::dbu_to_microns [lindex [$inst getLocation] 0]]]
      dict set total $region [expr {([dict exists $total $region] ? [dict get $total $region] : 0.0) \
        + [get_property $pin arrival_max_rise]}]
      dict incr count $region
    }
  }
  dict map {region sum} $total { expr {$sum / [dict get $count $region]} }
}
set sinks_at [expr {[tcl::mathfunc::max {*}$trunk] + $::env(SPG_LANE_CORE_SINK)}]
foreach region {spine 0 1 2 3} {
  set tap [tap_name $region]
  set pin [get_pins $tap/A]
  set added 0
  while {[dict get [region_means] $region] < $sinks_at - 10 && $added < 20} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name ${tap}_delay_$added -net_name ${tap}_delay_$added
    incr added
    estimate_parasitics -global_routing
  }
  puts [format "cts repair: region %s registers mean %.1f ps after %d delay buffers (lane sinks at %.1f ps)" \
    $region [dict get [region_means] $region] $added $sinks_at]
}
set spread {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] getType] ne "CORE" || "core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  lappend spread [get_property $pin arrival_max_rise]
}
puts [format "cts repair: top core_clk registers %.1f to %.1f ps at global route" \
  [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# DAC output paths
# ----------------------------------------------------------------------------
# The DAC outputs must hold 40 ps past the registers' mean arrival, which
# SLVT flops and port buffers miss at the fast corner. The registers, the
# gates behind them and the port buffers take their RVT twins, since
# the 355 ps budget leaves them ample setup time.
set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match dac_code* [$bterm getName]]} continue
  set trace [list [$bterm getNet]]
  while {[llength $trace]} {
    set net [lindex $trace 0]
    set trace [lrange $trace 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set twin [$db findMaster [regsub {_ASAP7_75t_S?L$} [$master getName] {_ASAP7_75t_R}]]
      if {$twin ne "NULL" && $twin ne $master} {
        $inst swapMaster $twin
        incr swapped
      }
      if {[$master isSequential]} continue
      # scan_mode's net reaches every DAC gate and is not on these paths
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getITermCount] <= 16} {
          lappend trace [$input getNet]
        }
      }
    }
  }
}
puts "cts repair: $swapped cells on the DAC output paths made RVT"

# The swaps leave the parasitics invalid, and the next buffer insertion
# stops on that (EST-0104) unless they are estimated again
estimate_parasitics -placement

set lane_mean 0.0
foreach lane $lanes { set lane_mean [expr {$lane_mean + [pin_arrival u_lane$lane/core_clk] / [llength $lanes]}] }
puts [format "cts repair: lanes' core_clk pins mean %.1f ps, top core_clk registers mean %.1f ps" \
  $lane_mean [register_mean core_clk]]

# ----------------------------------------------------------------------------
# APB tree
# ----------------------------------------------------------------------------
# apb_clk is asynchronous in function, but in shift scan_clk enters both
# roots, and the APB outputs and the synchronizers' inputs are timed against
# the core_clk registers' mean. The small APB tree is delayed at its port to
# within 20 ps of that mean, so that shift hold needs no buffers there.
set core_mean [register_mean core_clk]
set added 0
while {[register_mean apb_clk] < $core_mean - 20 && $added < 40} {
  insert_buffer -buffer_cell $delay_cell -net [get_nets apb_clk] \
    -buffer_name apb_clk_delay_$added -net_name apb_clk_delay_$added
  incr added
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "cts repair: apb_clk registers mean %.1f ps after %d delay buffers" [register_mean apb_clk] $added]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The registers at the trigger, marker and status ports must stand within
# 44 ps (5% of the period) of core_clk's mean arrival. R27's
# u_sequencer.running, on a leaf near its tap, stood 46 ps early at every
# corner. A port register more than 20 ps early gets delay buffers on its
# own clock pin, at most three, until it is within 20 ps.
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set input [string match trig_in* [$bterm getName]]
    if {!$input && ![regexp {^(mark_out|stat_out)} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential]} { dict set found [$inst getName] 1; continue }
          if {[$master isBlock]} continue
          foreach other [$inst getITerms] {
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
          }
        }
      }
      set nets [lsearch -all -inline -not -exact $next NULL]
    }
  }
  return $found
}
set port_names [port_registers]
set core_mean [register_mean core_clk]
set delayed 0
foreach clock_pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $clock_pin] getInst]
  if {![dict exists $port_names [$inst getName]]} continue
  set added 0
  while {[get_property $clock_pin arrival_max_rise] < $core_mean - 20 && $added < 3} {
    set buffer port_clock_$delayed
    insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -buffer_name $buffer -net_name $buffer
    [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
    incr added
    incr delayed
    estimate_parasitics -placement
  }
  puts [format "cts repair: port register %s at %.1f ps after %d delay buffers (core_clk mean %.1f ps)" \
    [$inst getName] [get_property $clock_pin arrival_max_rise] $added $core_mean]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock stubs
# ----------------------------------------------------------------------------
# The tree builder hangs a few registers straight on an upper level of a
# tree, whose driver can stand up to 100 um away. R21's
# g_memory[5].u_pattern_ctrl.held_low[12] saw 120 ps of clock slew at TT
# there, against the 60 ps limit. Each register clock pin more than 40 um
# from its net's driver, on a net that also feeds clock buffers, gets a
# buffer of its own beside it.
set stub_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set stub_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set stubs 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set buffers 0
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential]} { incr buffers; continue }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $stub_reach} { lappend far $iterm }
  }
  if {!$buffers} continue
  foreach iterm $far {
    set inst   [$iterm getInst]
    set buffer [odb::dbInst_create $block $stub_cell clock_stub_$stubs]
    set stub   [odb::dbNet_create $block clock_stub_${stubs}_out]
    $stub setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $stub
    $iterm connect $stub
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "cts repair: [$inst getName] clock through clock_stub_$stubs"
    incr stubs
  }
}
puts "cts repair: $stubs clock stubs"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set flow_dir [pwd]
cd [file dirname [file dirname $::env(TOP_SDC_FILE)]]
read_sdc $::env(TOP_SDC_FILE)
cd $flow_dir
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalizing the repairs moved the lane trunk's east buffer with the cells
# of the crowded north rows (R17). Every buffer of the trees, trunks and
# delay chains is fixed where it now stands.
set fixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set chain {^(core_clk_trunk_|scan_enable_|sram_clock_|apb_clk_delay_|port_clock_|lane_clk[0-7]_)}
  if {[[$output getNet] getSigType] eq "CLOCK" || [regexp $chain [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "cts repair: $fixed tree and trunk buffers fixed in place"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The chains stitched after placement and the held feed registers' nets to
# the lanes have had no design repair yet
repair_design -slew_margin 20 -cap_margin 20

# Hold repair with buffers alone took 3,112 BUFx2 for the function misses
# and ran out at 8,263 in shift. The HB delay cells give about 2.6 times the
# delay per area at the fast corner, so they are freed for hold repair only,
# after setup repair has run without them.
set ::delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

proc repair_round {} {
  repair_timing -setup -setup_margin 20 -repair_tns 100
  report_worst_slack -max -digits 1
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $::delay_cells
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Legalizing the first round's cells in the north rows took setup from
# -29 ps to -354 ps on the memory controllers there (R17). A second setup
# repair on that legal placement brought it to -16 ps with 44 buffers and
# 214 resized cells, so the round is run twice.
repair_round
repair_round
