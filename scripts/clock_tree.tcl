# ============================================================================
# clock_tree.tcl : insertion delay, skew and rank offset per clock
# ============================================================================
#
# CHECK_ODB=<database> [CORNER=SS|TT|FF] [SDC_FILE=<sdc>] [SPEF=<spef>]
# [EXTRA_LIBS="<lib> ..."] openroad -exit -no_init scripts/clock_tree.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

# ----------------------------------------------------------------------------
# Limits, ps
# ----------------------------------------------------------------------------
set insertion_limit   {lane_clk 350 core_clk 595}
set skew_limit        80
set rank_window       60
set unbuffered_fanout 64

set failures 0
proc verdict {item passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}
proc give_up {detail} {
  verdict clock_tree 0 $detail
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
    if {[llength $files] != 1} { give_up "no $group $vt liberty at corner $corner" }
    read_liberty [lindex $files 0]
  }
}
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}] {
  read_liberty $lib
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  give_up "no database (set CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set level [[ord::get_db_block] getName]

# The lane's SDC takes the lane_clk window of this corner
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${level}_func.sdc"}]
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Each clock is measured from its own pin, so source latency is taken out
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}
puts "clock_tree: $level, corner $corner, $parasitics, [file tail $::env(CHECK_ODB)]"

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------
# Falling-edge flops take the clock's fall, 444.4 ps after its rise. Clock
# gates and macros are no sinks of the tree.
set latencies {}
set unbuffered {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set odb_master [[ord::get_db] findMaster $master]
  if {[string match ICG* $master] || ($odb_master ne "NULL" && [$odb_master isBlock])} continue

  set falling [regexp {^(SDFL|DFFL)} $master]
  set edge [expr {$falling ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set offset [expr {$falling ? [get_property $clock period] / 2.0 : 0.0}]
    dict lappend latencies $name [list [expr {$arrival - $offset}] $falling [get_full_name $pin]]
  }

  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net]] > $unbuffered_fanout} { lappend unbuffered [get_full_name $pin] }
}

if {![dict size $latencies]} { give_up "no register is reached by a propagated clock" }
verdict clock_tree_built [expr {![llength $unbuffered]}] \
  "[llength $unbuffered] sinks on nets of more than $unbuffered_fanout pins [lrange $unbuffered 0 2]"

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

puts [format "%-12s %8s %10s %10s %10s" clock sinks "min ps" "max ps" "skew ps"]
foreach clock [lsort [dict keys $latencies]] {
  set times [lmap sink [dict get $latencies $clock] { lindex $sink 0 }]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-12s %8d %10.1f %10.1f %10.1f" $clock [llength $times] $low $high [expr {$high - $low}]]
  dict set summary $clock [list $low $high]
}

dict for {clock limit} $insertion_limit {
  set found [lsearch -all -inline [dict keys $summary] ${clock}*]
  if {![llength $found]} {
    verdict insertion_$clock [expr {$clock ni {core_clk lane_clk} || $level ne "spg_lane"}] \
      "no register of $level is clocked by $clock"
    continue
  }
  foreach name $found {
    lassign [dict get $summary $name] low high
    verdict insertion_$name [expr {$high <= $limit}] [format "%.1f ps (limit %d)" $high $limit]
  }
}
dict for {clock range} $summary {
  lassign $range low high
  verdict skew_$clock [expr {$high - $low <= $skew_limit}] [format "%.1f ps (limit %d)" [expr {$high - $low}] $skew_limit]
}

# ----------------------------------------------------------------------------
# Rank offset
# ----------------------------------------------------------------------------
# Only a lane holds the rank and its lane_clk registers. At the top the lane
# is a macro, whose offset is measured in the lane's own run.
if {$level eq "spg_lane"} {
  set rank {}
  foreach sink [expr {[dict exists $latencies core_clk] ? [dict get $latencies core_clk] : {}}] {
    if {[lindex $sink 1]} { lappend rank [lindex $sink 0] }
  }
  set lane [expr {[dict exists $latencies lane_clk] ? [lmap sink [dict get $latencies lane_clk] { lindex $sink 0 }] : {}}]
  if {![llength $rank] || ![llength $lane]} {
    verdict rank_offset 0 "[llength $rank] rank flops, [llength $lane] lane_clk registers"
  } else {
    # The rank sits at the centre of the lane_clk window at the lane's pins
    if {![info exists ::lane_window]} { give_up "the SDC sets no lane_clk window" }
    set rank_offset [expr {round(([lindex $::lane_window 0] + [lindex $::lane_window 1]) / 2.0)}]
    set offset [expr {[mean $rank] - [mean $lane]}]
    verdict rank_offset [expr {abs($offset - $rank_offset) <= $rank_window}] \
      [format "%.1f ps, rank %.1f ps over %d flops, lane_clk %.1f ps over %d registers (%d +/- %d)" \
        $offset [mean $rank] [llength $rank] [mean $lane] [llength $lane] $rank_offset $rank_window]
  }
} else {
  puts "INFO  rank_offset            measured in the lane run, not at $level"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "clock_tree: FAIL ($failures items)"
  exit 1
}
puts "clock_tree: PASS"
exit 0
