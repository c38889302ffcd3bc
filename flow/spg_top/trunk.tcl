# ============================================================================
# trunk.tcl : core_clk trunk to the lanes and register taps
# ============================================================================

set ::trunk_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set ::pin_cell   [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Trunk buffers stand half a column block below the north band, where the
# band's own nets fill the lower layers, so that the trunk nets cross the
# lanes on M6 and M7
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

# Each lane pin gets a buffer of its own in the band just above it, so that
# the trunk nets reach no register clock pin and global route keeps them to
# the clock layers. Only the short stub from that buffer to the lane takes
# the signal layers.
proc pin_buffer {name lane pin input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::pin_cell $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [[[$block findInst u_lane$lane] findITerm $pin] getBBox]
  set centre [band_supply_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  set x [expr {round($centre * [$block getDbUnitsPerMicron]) - [$::pin_cell getWidth] / 2}]
  # Above the lane's 2.16 um halo, in the first rows of the strip; the
  # detailed placer then puts it on a legal site
  set y [expr {[$box yMax] + round(2.5 * [$block getDbUnitsPerMicron])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# A register tap drives the tree that the builder makes for one region
proc tap_buffer {name x input depth} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::pin_cell $name]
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

# Band cells over the lanes reach the M6 straps only through the M5 stubs
# between the band's rails and the strap pair above the lanes' halo. At a
# lane's west edge the halo leaves out the VSS stub, and R28's trunk repeater
# there, 4.3 um of rail from the next VSS stub, dropped 11.7 mV of VSS
# (1.67%). A band buffer is centred on the nearest place where both rails
# have a stub.
proc band_supply_x {x} {
  set block [ord::get_db_block]
  set band  [expr {[[$block getCoreArea] yMax] - round(1.5 * [$block getDbUnitsPerMicron])}]
  foreach rail {VDD VSS} {
    set stubs($rail) {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMax] < $band} continue
        lappend stubs($rail) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set reach  [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set target [expr {round($x * [$block getDbUnitsPerMicron])}]
  set best ""
  foreach ground $stubs(VSS) {
    foreach power $stubs(VDD) {
      if {abs($power - $ground) > $reach} continue
      set centre [expr {($power + $ground) / 2}]
      if {$best eq "" || abs($centre - $target) < abs($best - $target)} { set best $centre }
    }
  }
  if {$best eq ""} { error "trunk: no supply stubs of both rails in the north band" }
  return [ord::dbu_to_microns $best]
}

# Long trunk wires are cut by repeaters at most trunk_span um apart. At
# global route a 183 um trunk net took 105 ps and 334 ps of slew at SS, and
# with repeaters every 46 um the same run took 138 ps through three more
# BUFx24, whose own delay is about 30 ps. One repeater in the middle of the
# longest nets is kept.
set ::trunk_span 110.0
proc trunk_run {name x0 x1 input depth} {
  set count [expr {int(ceil(abs($x1 - $x0) / $::trunk_span)) - 1}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1.0)}]
    # Over a lane only the north band has rows
    set over_rows 0
    foreach left [concat $::env(SPG_COLUMN_X) $::env(SPG_SPINE_X)] width [concat [lrepeat 4 $::env(SPG_COLUMN_WIDTH)] $::env(SPG_SPINE_WIDTH)] {
      if {$x >= $left && $x <= $left + $width} { set over_rows 1 }
    }
    if {!$over_rows} {
      set x [expr {[band_supply_x $x] - [ord::dbu_to_microns [$::trunk_cell getWidth]] / 2.0}]
    }
    set net [trunk_buffer ${name}_repeater$index $x $net [expr {$over_rows ? $depth : 0}]]
  }
  return $net
}

proc lane_pin_x {pin} {
  set block [ord::get_db_block]
  lmap lane {0 1 2 3 4 5 6 7} {
    set box [[[$block findInst u_lane$lane] findITerm $pin] getBBox]
    expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A root at the spine, a half buffer beside the inner column block of each
# half, and a pair buffer in each column block. Each pair buffer drives the
# pin buffers of its two lanes and, with register taps, the tap of its
# column block. The outer pairs lie more repeaters from the root than the
# inner pairs and the spine tap, and the tree step balances them with delay
# buffers.
proc build_trunk {prefix input pin {taps 0}} {
  set block [ord::get_db_block]
  set lanes_x [lane_pin_x $pin]
  set depth [expr {$taps ? $::env(SPG_COLUMN_ROWS) / 2.0 : 0}]
  set centre [expr {$::env(SPG_SPINE_X) + $::env(SPG_SPINE_WIDTH) / 2.0}]
  set root [trunk_buffer ${prefix}_root $centre $input $depth]
  set tap_nets {}
  if {$taps} {
    set spine_half [trunk_buffer ${prefix}_spine_half [expr {$centre - 3.0}] $root $depth]
    set spine_pair [trunk_buffer ${prefix}_spine_pair [expr {$centre + 3.0}] $spine_half $depth]
    dict set tap_nets spine [tap_buffer ${prefix}_tap_spine $centre $spine_pair [expr {$depth + 2.0}]]
  }
  foreach side {west east} first {0 4} inner {1 0} {
    set pair_x {}
    foreach lane [list $first [expr {$first + 2}]] {
      lappend pair_x [expr {([lindex $lanes_x $lane] + [lindex $lanes_x [expr {$lane + 1}]]) / 2.0}]
    }
    set half_x [expr {[lindex $pair_x $inner] + 2.0}]
    set half [trunk_buffer ${prefix}_$side $half_x [trunk_run ${prefix}_$side $centre $half_x $root $depth] $depth]
    foreach lane [list $first [expr {$first + 2}]] x $pair_x {
      set pair [trunk_buffer ${prefix}_pair$lane $x [trunk_run ${prefix}_pair$lane $half_x $x $half $depth] $depth]
      foreach sink [list $lane [expr {$lane + 1}]] {
        set net $pair
        if {$taps} {
          set run [trunk_run ${prefix}_pin$sink $x [lindex $lanes_x $sink] $pair 0]
          set net [pin_buffer ${prefix}_pin$sink $sink $pin $run]
        }
        [[$block findInst u_lane$sink] findITerm $pin] connect $net
      }
      if {$taps} {
        set column [expr {$lane / 2}]
        dict set tap_nets $column [tap_buffer ${prefix}_tap$column [expr {$x - 3.0}] $pair [expr {$depth + 2.0}]]
      }
    }
  }
  return $tap_nets
}

# ----------------------------------------------------------------------------
# Register regions
# ----------------------------------------------------------------------------
# The spine and the four column blocks, each taking the registers nearest to
# it in x
proc region_of {x} {
  set regions [dict create spine [list $::env(SPG_SPINE_X) [expr {$::env(SPG_SPINE_X) + $::env(SPG_SPINE_WIDTH)}]]]
  foreach left $::env(SPG_COLUMN_X) column {0 1 2 3} {
    dict set regions $column [list $left [expr {$left + $::env(SPG_COLUMN_WIDTH)}]]
  }
  set nearest ""
  set distance 1e9
  dict for {region span} $regions {
    lassign $span left right
    set gap [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0.0)}]
    if {$gap < $distance} { set distance $gap; set nearest $region }
  }
  return $nearest
}

proc tap_name {region} {
  expr {$region eq "spine" ? "core_clk_trunk_tap_spine" : "core_clk_trunk_tap$region"}
}
