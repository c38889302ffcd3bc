# ============================================================================
# flat_clock.tcl : clock trees measured flat across the hierarchy
# ============================================================================
#
# STAGE=routed|placed TOP_NETLIST=<v> LANE_NETLIST=<v> LANE_SPEF=<spef>
# [TOP_SPEF=<spef>] CORNER=SS|TT|FF sta -no_init -exit scripts/flat_clock.tcl

# ----------------------------------------------------------------------------
# Limits, ps
# ----------------------------------------------------------------------------
set insertion_limit   {lane_clk 350 core_clk 595}
set skew_limit        80
set core_skew_limit   100
set rank_window       60
set unbuffered_fanout 64

# Trunk delay T to each lane's core_clk pin and port buffer delay d to its
# lane_clk pin. The lane is timed for lane_clk from 40 + d - T to 160 + d - T
# after core_clk at its pins, so T - d must keep within these bounds.
set offset_bounds {SS {135 275} TT {100 215} FF {70 177}}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The trees are judged in functional mode, loaded as for flat timing
set flat_script flat_clock
set ::env(MODE) func
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

proc verdict {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Each clock is measured from its own port, so source latency is taken out
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------
# Falling-edge flops take the clock's fall, 444.4 ps after its rise. Clock
# gates and SRAMs are no sinks of the tree. Each sink is kept under its
# clock and its owner, a lane instance or the top.
set sinks {}
set unbuffered {}
foreach pin [all_registers -clock_pins] {
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue

  set name [get_full_name $pin]
  set falling [regexp {^(SDFL|DFFL)} $master]
  set edge [expr {$falling ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
  foreach clock [get_property $pin clocks] {
    set offset [expr {$falling ? [get_property $clock period] / 2.0 : 0.0}]
    dict lappend sinks [list [get_name $clock] [owner $name]] [list [expr {$arrival - $offset}] $falling]
  }

  # The top's clock nets stay unbuffered until its tree is built
  if {$stage eq "placed" && [owner $name] eq "top"} continue
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net]] > $unbuffered_fanout} { lappend unbuffered $name }
}

if {![dict size $sinks]} { give_up "no register is reached by a propagated clock" }
verdict clock_tree_built [expr {![llength $unbuffered]}] \
  "[llength $unbuffered] sinks on nets of more than $unbuffered_fanout pins [lrange $unbuffered 0 2]"

proc latencies {clock owner {falling_only 0}} {
  set times {}
  if {[dict exists $::sinks [list $clock $owner]]} {
    foreach sink [dict get $::sinks [list $clock $owner]] {
      if {!$falling_only || [lindex $sink 1]} { lappend times [lindex $sink 0] }
    }
  }
  return $times
}
proc owners {clock} {
  set found {}
  foreach key [dict keys $::sinks] {
    if {[lindex $key 0] eq $clock} { lappend found [lindex $key 1] }
  }
  lsort -dictionary $found
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
puts [format "%-12s %-8s %8s %10s %10s %10s" clock owner sinks "min ps" "max ps" "skew ps"]
set spans {}
foreach clock [lsort -dictionary -unique [lmap key [dict keys $sinks] { lindex $key 0 }]] {
  set all {}
  foreach owner [owners $clock] {
    set times [latencies $clock $owner]
    set all [concat $all $times]
    dict set spans $clock $owner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  dict set spans $clock all [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  foreach owner [dict keys [dict get $spans $clock]] {
    if {$owner eq "all" && [llength [owners $clock]] == 1} continue
    lassign [dict get $spans $clock $owner] low high
    set count [expr {$owner eq "all" ? [llength $all] : [llength [latencies $clock $owner]]}]
    puts [format "%-12s %-8s %8d %10.1f %10.1f %10.1f" $clock $owner $count $low $high [expr {$high - $low}]]
  }
}

# Each lane_clkN reaches its own lane and, at the top, that lane's DAC
# output register. Insertion counts over both. Skew is within each level,
# the top's with its other clocks below.
foreach lane $lanes {
  set clock lane_clk[string index $lane end]
  set reached [owners $clock]
  if {$lane ni $reached || [llength [lsearch -all -inline -not -exact $reached top]] != 1} {
    set detail [expr {[llength $reached] ? "reaches registers of [join $reached {, }]" : "reaches no register"}]
    verdict insertion_$clock 0 "$detail, not $lane and the top alone"
    continue
  }
  lassign [dict get $spans $clock [expr {[llength $reached] > 1 ? "all" : $lane}]] low high
  verdict insertion_$clock [expr {$high <= [dict get $insertion_limit lane_clk]}] \
    [format "%.1f ps (limit %d)" $high [dict get $insertion_limit lane_clk]]
  lassign [dict get $spans $clock $lane] low high
  verdict skew_$clock [expr {$high - $low <= $skew_limit}] \
    [format "%.1f ps (limit %d)" [expr {$high - $low}] $skew_limit]
}

# The top's own registers need its tree. On a placed top they sit behind
# ideal wires, so their skew and the core_clk figures are left open.
if {"top" ni [owners core_clk]} { give_up "no register of the top is clocked by core_clk" }
set open {}
if {$stage eq "routed"} {
  lassign [dict get $spans core_clk all] low high
  verdict insertion_core_clk [expr {$high <= [dict get $insertion_limit core_clk]}] \
    [format "%.1f ps over the hierarchy (limit %d)" $high [dict get $insertion_limit core_clk]]
  verdict skew_core_clk [expr {$high - $low <= $core_skew_limit}] \
    [format "%.1f ps over the hierarchy (limit %d)" [expr {$high - $low}] $core_skew_limit]
  dict for {clock spread} $spans {
    if {![dict exists $spread top]} continue
    lassign [dict get $spread top] low high
    verdict skew_top_$clock [expr {$high - $low <= $skew_limit}] \
      [format "%.1f ps over the top's registers (limit %d)" [expr {$high - $low}] $skew_limit]
  }
} else {
  set open {insertion_core_clk skew_core_clk}
  dict for {clock spread} $spans {
    if {[dict exists $spread top]} { lappend open skew_top_$clock }
  }
  foreach item $open {
    puts [format "OPEN  %-22s the top's clock tree is not built" $item]
  }
}

# ----------------------------------------------------------------------------
# Trunk and port buffer delays
# ----------------------------------------------------------------------------
# Each is read at the first cells inside the lane that its pin drives. On a
# placed top the clock nets are ideal wires, so both are left open there.
proc pin_delay {pin} {
  set arrivals {}
  foreach load [loads [get_pins $pin]] {
    lappend arrivals [get_property [get_pins $load] arrival_max_rise]
  }
  if {![llength $arrivals]} { give_up "$pin drives no cell" }
  tcl::mathfunc::max {*}$arrivals
}
set trunks [dict create]
set ports  [dict create]
if {$stage eq "routed"} {
  lassign [dict get $offset_bounds $corner] low high
  foreach lane $lanes {
    set trunk [pin_delay $lane/core_clk]
    set port  [pin_delay $lane/lane_clk]
    dict set trunks $lane $trunk
    dict set ports  $lane $port
    set offset [expr {$trunk - $port}]
    verdict trunk_$lane [expr {$offset >= $low && $offset <= $high}] \
      [format "T - d %.1f ps (%d to %d), T %.1f ps, d %.1f ps" $offset $low $high $trunk $port]
  }
} else {
  lappend open trunk_delay
  puts [format "OPEN  %-22s the top's clock tree is not built" trunk_delay]
}

# ----------------------------------------------------------------------------
# Rank offset
# ----------------------------------------------------------------------------
# The falling-edge core_clk flops of a lane are its interface rank. Both
# arrivals count from the lane's own pins, where the rank is centred in the
# lane_clk window that the T - d bounds give. On a placed top the pins
# arrive with the ports.
lassign [dict get $offset_bounds $corner] low high
set rank_centre [expr {(40 - $high + 160 - $low) / 2.0}]
foreach lane $lanes {
  set clock lane_clk[string index $lane end]
  set rank [latencies core_clk $lane 1]
  set registers [latencies $clock $lane]
  if {![llength $rank] || ![llength $registers]} {
    verdict rank_offset_$lane 0 "[llength $rank] rank flops, [llength $registers] $clock registers"
    continue
  }
  set trunk [expr {[dict exists $trunks $lane] ? [dict get $trunks $lane] : 0.0}]
  set port  [expr {[dict exists $ports $lane] ? [dict get $ports $lane] : 0.0}]
  set offset [expr {[mean $rank] - $trunk - ([mean $registers] - $port)}]
  verdict rank_offset_$lane [expr {abs($offset - $rank_centre) <= $rank_window}] \
    [format "%.1f ps from the pins, rank %.1f ps over %d flops, %s %.1f ps over %d registers (%.1f +/- %d)" \
      $offset [mean $rank] [llength $rank] $clock [mean $registers] [llength $registers] $rank_centre $rank_window]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "flat_clock: FAIL ($failures items, $stage, corner $corner)"
  exit 1
}
if {[llength $open]} {
  puts "flat_clock: PLACED ([llength $open] items open until the top's tree is built, corner $corner)"
  exit 0
}
puts "flat_clock: PASS (corner $corner)"
exit 0
