# ============================================================================
# cts_repair.tcl : SRAM clocks, lane trunk, lane clock balance and repair
# ============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set ::trunk_cell [$db findMaster BUFx24_ASAP7_75t_SL]
set ::pin_cell   [$db findMaster BUFx8_ASAP7_75t_SL]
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
# Lane trunk
# ----------------------------------------------------------------------------
# The builder's macro tree reaches the lanes' core_clk pins through up to six
# buffers, 209 to 321 ps after the port. It is replaced by a root buffer at
# the port and one buffer over each half of the die, which reach every lane
# in 190 to 245 ps. Every lane_clk is then delayed to its lane's core_clk, so
# each lane sees the 40 to 160 ps window at its own pins.
set port_net [[$block findBTerm core_clk] getNet]
set macro_tree {}
foreach lane $lanes {
  set net [[[$block findInst u_lane$lane] findITerm core_clk] getNet]
  while {$net ne $port_net} {
    set driver [[$net getFirstOutput] getInst]
    if {[lsearch -exact $macro_tree $driver] < 0} { lappend macro_tree $driver }
    set net [[$driver findITerm A] getNet]
  }
}
foreach inst $macro_tree {
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    set owner [$sink getInst]
    if {$owner eq $inst || [lsearch -exact $macro_tree $owner] >= 0} continue
    if {![string match u_lane* [$owner getName]]} {
      error "cts repair: macro tree buffer [$inst getName] also drives [$owner getName]"
    }
  }
}
foreach lane $lanes { [[$block findInst u_lane$lane] findITerm core_clk] disconnect }
foreach inst $macro_tree {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
}
puts "cts repair: removed [llength $macro_tree] macro tree buffers"

proc trunk_buffer {name x input {depth 0}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_cell $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set core [$block getCoreArea]
  set y [expr {[$core yMax] - 2 * [$::trunk_cell getHeight] - round($depth * [$block getDbUnitsPerMicron])}]
  $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] $y
  $inst setPlacementStatus PLACED
  return $output
}

# A root at the spine, one buffer over each half and one over each lane
# pair, all in the north rows. Routed on R13 with a buffer for each half
# only, the lanes' core_clk pins came 60 to 140 ps later than estimated,
# because each half net spans 300 um. The lanes' pins are at their north
# edge, so the pair buffers sit over the columns between the two lanes.
# With pin buffers, each lane's core_clk pin gets a buffer of its own just
# above the pin, fed by the pair net. Global route gives the clock layers
# only to clock nets that reach no register clock pin, and the lane's view
# has core_clk as one: on R20 the pair nets took the signal layers and
# lane_trunk_pair4_out went down column 4/5 on M2 and M3 to y = 98 um.
# Behind pin buffers the pair nets keep to M4 to M7, and only the short stub
# from each pin buffer to its lane takes the signal layers.
proc pin_buffer {name lane pin input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::pin_cell $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [[[$block findInst u_lane$lane] findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$::pin_cell getWidth] / 2}]
  # Above the lane's 2.16 um halo, in the first rows of the strip; the
  # detailed placer then puts it on a legal site
  set y [expr {[$box yMax] + round(2.5 * [$block getDbUnitsPerMicron])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# R21 put the pin buffers and every trunk buffer in the north band's rows,
# where the band's own nets and the lanes' north pins fill M2 to M4. The
# root's net was routed through them as a 400 um maze on M2 and M3 (0.62 ns
# of slew at the east buffer), and lanes 4 and 5 saw core_clk at 949 and
# 922 ps against 738 and 782 ps in R20. With pin buffers, the root and the
# pair buffers stand half a block deep in the spine and column blocks, and
# each half buffer beside the pair buffer of the inner column, so that their
# nets cross the lanes on M6 and M7 below the band.
proc build_trunk {prefix input pin {pin_buffers 0}} {
  set block [ord::get_db_block]
  set lanes_x {}
  foreach lane {0 1 2 3 4 5 6 7} {
    set box [[[$block findInst u_lane$lane] findITerm $pin] getBBox]
    lappend lanes_x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  }
  set depth [expr {$pin_buffers ? $::env(SPG_COLUMN_ROWS) / 2.0 : 0}]
  set centre [expr {$::env(SPG_SPINE_X) + $::env(SPG_SPINE_WIDTH) / 2.0}]
  set root [trunk_buffer ${prefix}_root $centre $input $depth]
  foreach side {west east} first {0 4} inner {1 0} {
    set pair_x {}
    foreach lane [list $first [expr {$first + 2}]] {
      lappend pair_x [expr {([lindex $lanes_x $lane] + [lindex $lanes_x [expr {$lane + 1}]]) / 2.0}]
    }
    set half_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2.0}]
    if {$pin_buffers} { set half_x [expr {[lindex $pair_x $inner] + 2.0}] }
    set half [trunk_buffer ${prefix}_$side $half_x $root $depth]
    foreach lane [list $first [expr {$first + 2}]] x $pair_x {
      set pair [trunk_buffer ${prefix}_pair$lane $x $half $depth]
      foreach sink [list $lane [expr {$lane + 1}]] {
        set net $pair
        if {$pin_buffers} { set net [pin_buffer ${prefix}_pin$sink $sink $pin $pair] }
        [[$block findInst u_lane$sink] findITerm $pin] connect $net
      }
    }
  }
}

build_trunk lane_trunk $port_net core_clk 1
detailed_placement

# ----------------------------------------------------------------------------
# Scan enable to the lanes
# ----------------------------------------------------------------------------
# In shift, scan_en reaches the lanes' falling-edge rank half a scan_clk
# period after the tester's 4 ns, less the lane's own enable tree, which
# leaves about 250 ps at the slow corner. The enable fanout tree of the
# top's flops took 1.8 ns, so the lanes get a trunk of their own, built like
# the core_clk trunk.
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
# Lane clock balance
# ----------------------------------------------------------------------------
# Each lane pin hangs on its port through a branch buffer, and delay buffers
# go in front of the pin until lane_clk reaches the lane 10 to 30 ps after its
# core_clk. The lane keeps more setup margin on the rank's half-cycle paths
# into lane_clk than on those out of it. The DAC register's tree stays on the
# port, ahead of the delay.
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

foreach lane $lanes {
  set core [pin_arrival u_lane$lane/core_clk]
  set added 0
  while {[pin_arrival u_lane$lane/lane_clk] < $core + 10 && $added < 40} {
    set pin [get_pins u_lane$lane/lane_clk]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name lane_clk${lane}_delay_$added -net_name lane_clk${lane}_delay_$added
    incr added
    estimate_parasitics -placement
  }
  puts [format "cts repair: u_lane%d core_clk %.1f ps, lane_clk %.1f ps after %d delay buffers" \
    $lane $core [pin_arrival u_lane$lane/lane_clk] $added]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# DAC register trees
# ----------------------------------------------------------------------------
# The DAC budget counts from the DAC registers' own mean arrival, so their
# insertion costs nothing in function mode. Their hold from the lane's DAC
# word sets how late they may be: at 245 ps after the lane pin (R16) that
# hold was -6.3 ps at the fast corner, so each DAC tree is delayed at its
# port to 214 ps after its lane's lane_clk pin.
foreach lane $lanes {
  set net [get_nets lane_clk$lane]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $pin] ne "lane_clk${lane}_branch/A"} { lappend loads $pin }
  }
  set aim [expr {[pin_arrival u_lane$lane/lane_clk] + 214.0}]
  # insert_buffer numbers the net names that it is given, so each new net is
  # found from the tree roots that it drives
  set added 0
  while {[register_mean lane_clk$lane] < $aim && $added < 60} {
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $loads \
      -buffer_name lane_clk${lane}_dac_delay_$added -net_name lane_clk${lane}_dac_delay_$added
    set net [get_nets -of_objects [lindex $loads 0]]
    incr added
    estimate_parasitics -placement
  }
  puts [format "cts repair: lane_clk%d DAC registers mean %.1f ps after %d delay buffers (aim %.1f)" \
    $lane [register_mean lane_clk$lane] $added $aim]
}
detailed_placement
estimate_parasitics -placement

# The DAC outputs must hold 40 ps past the registers' mean arrival, which
# SLVT flops and port buffers miss at the fast corner. The registers, the
# inverters behind them and the port buffers take their RVT twins, since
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
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend trace [$input getNet] }
      }
    }
  }
}
puts "cts repair: $swapped cells on the DAC output paths made RVT"

# The swaps leave the parasitics invalid, and the next buffer insertion
# stops on that (EST-0104) unless they are estimated again
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# In shift every port counts from the mean scan_clk arrival over all the
# top's registers, so a DAC output must hold until that mean. With the
# register tree 350 ps after the lanes' core_clk pins (R16), the DAC outputs
# missed shift hold by 46 ps at the fast corner on 1,536 ports, which took
# over 5,000 delay cells. The builder's balancing buffers at the register
# root are taken out until, at the fast corner, the earliest DAC output
# arrives the 8 ps uncertainty and the hold margin after the late arrival
# of the register that the port budget refers to, the one nearest the mean
# at both corners.
source /opt/signoff/sdc.tcl

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}

set ::dac_drivers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^dac_code([0-7])\[} [$bterm getName] -> lane]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend ::dac_drivers $lane [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc shift_hold_room {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins { dict set times $pin $corners }
  }
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean [lmap {pin corners} $times { dict get $corners $corner }]]
  }
  set best 1e9
  dict for {pin corners} $times {
    set off 0.0
    foreach corner {slow fast} {
      set off [expr {max($off, abs([dict get $corners $corner] - [dict get $means $corner]))}]
    }
    if {$off < $best} { set best $off; set chosen $pin }
  }
  dict for {key time} [::clock_arrival::edges [lindex [$chosen vertices] 0] rise max] {
    if {[lindex $key 1] eq "fast"} { set reference [expr {$time * 1e12}] }
  }
  set room {}
  foreach lane {0 1 2 3 4 5 6 7} {
    set path 1e9
    foreach driver [dict get $::dac_drivers $lane] {
      set path [expr {min($path, [get_property $driver arrival_min_rise], [get_property $driver arrival_min_fall])}]
    }
    lappend room [expr {$path - 8.0 - $::env(HOLD_SLACK_MARGIN) - $reference}]
  }
  tcl::mathfunc::min {*}$room
}

set balancing [lsort -dictionary -decreasing [lmap inst [$block getInsts] {
  if {![string match delaybuf_*_core_clk [$inst getName]]} continue
  $inst getName
}]]
puts [format "cts repair: DAC output shift hold room %.1f ps at the fast corner" [shift_hold_room]]
foreach name $balancing {
  if {[shift_hold_room] >= 0} break
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  puts [format "cts repair: removed %s, room %.1f ps" $name [shift_hold_room]]
}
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

# ----------------------------------------------------------------------------
# Lane status capture
# ----------------------------------------------------------------------------
# The lanes' status and credit outputs leave their falling-edge rank about
# 520 ps after the lane's core_clk pin at SS, and with the register tree
# brought forward their collect registers miss setup. Each such register
# gets delay buffers on its own clock pin until its input has 20 ps of
# setup slack, as far as its own outputs keep 20 ps.
set lane_cells [get_cells u_lane*]
set collect {}
set index 0
foreach end [find_timing_paths -path_delay max -from $lane_cells -group_path_count 1000 -endpoint_path_count 1 -slack_max 20] {
  set cell [get_cells -of_objects [$end pin]]
  if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] && [lsearch -exact $collect [get_full_name $cell]] < 0} {
    lappend collect [get_full_name $cell]
  }
}
# A BUFx4 adds about 22 ps at SS, so each round inserts the buffers that
# the remaining shortfall calls for before timing is estimated again.
foreach name $collect {
  set clock_pin [get_pins $name/CLK]
  set data_pin  [get_pins $name/D]
  set outputs   [get_pins $name/* -filter "direction == output"]
  set added 0
  while {[get_property $data_pin slack_max] < 20 && $added < 12} {
    set downstream [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    set count [expr {min(12 - $added, int(ceil((20 - [get_property $data_pin slack_max]) / 22.0)))}]
    set count [expr {min($count, int(($downstream - 20) / 22.0))}]
    if {$count < 1} break
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -buffer_name collect${index}_delay_$added -net_name collect${index}_delay_$added
      incr added
    }
    estimate_parasitics -placement
  }
  puts [format "cts repair: %s input slack %.1f ps after %d clock delay buffers" $name [get_property $data_pin slack_max] $added]
  incr index
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Legalizing the repairs moved the lane trunk's east buffer with the cells
# of the crowded north rows (R17). Every buffer of the trees, trunks and
# delay chains is fixed where it now stands.
set fixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set chain {^(lane_trunk_|scan_enable_|sram_clock_|apb_clk_delay_|collect[0-9]+_delay_|lane_clk[0-7]_)}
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
