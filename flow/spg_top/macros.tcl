# ============================================================================
# macros.tcl : lane, SRAM sites and row cut-outs of the top
# ============================================================================

set block [ord::get_db_block]
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc um  {value} { ord::dbu_to_microns $value }

set lane_y     $::env(SPG_LANE_Y)
set ram_offset $::env(SPG_RAM_OFFSET)
set halo       2.16

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lanes are upright and unmirrored, in DAC-slice order west to east
foreach inst [$block getInsts] {
  if {![regexp {^u_lane([0-7])$} [$inst getName] -> lane]} continue
  $inst setOrient R0
  $inst setLocation [dbu [lindex $::env(SPG_LANE_X) $lane]] [dbu $lane_y]
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' signal pins are 24 nm squares on M4 at the west edge, which the
# router reaches only along an M4 track. At the rows' pitch their centres sat
# 36 nm above a track, between two, and detailed routing found no path to
# them (DRT-0255). Each SRAM is raised to the next height at which every
# signal pin's centre lies on a track.
proc on_track {inst y} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  if {$grid eq "NULL"} { error "macros: no M4 tracks" }
  set tracks [$grid getGridY]
  set first  [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $first}]
  set offsets {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        dict set offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}] 1
      }
    }
  }
  if {[dict size $offsets] != 1} {
    error "macros: [$inst getName] has M4 signal pins at [dict size $offsets] offsets from the track pitch"
  }
  set offset [lindex [dict keys $offsets] 0]
  set raise  [expr {($first - $y - $offset) % $pitch}]
  return [expr {$y + $raise}]
}

# Each column stacks its pair's memories upright with the pins facing west,
# the even lane's at the bottom. The jitter memory stands at the foot of the
# spine.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^g_memory\\?\[([0-7])\\?\]\.} $name -> lane]} {
    set x [expr {[lindex $::env(SPG_COLUMN_X) [expr {$lane / 2}]] + $ram_offset}]
    set y [expr {$lane_y + ($lane % 2) * ([um [[$inst getMaster] getHeight]] + $halo)}]
  } elseif {[string match u_jitter_ram.* $name]} {
    set x [expr {$::env(SPG_SPINE_X) + $ram_offset}]
    set y $lane_y
  } else {
    continue
  }
  $inst setOrient R0
  $inst setLocation [dbu $x] [on_track $inst [dbu $y]]
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Row cut-outs
# ----------------------------------------------------------------------------
# Rows stay only where the top's own cells belong: the spine, the north end
# and the buffer strip of each column, the DAC rows along the south edge and
# the scan port band along the north edge.
proc remove_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1] || [$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1]} continue
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set keep_west [expr {max(0, ([dbu $x0] - $origin_x) / $pitch)}]
    set east_x    [expr {$origin_x + int(ceil(double([dbu $x1] - $origin_x) / $pitch)) * $pitch}]
    set keep_east [expr {max(0, ([$box xMax] - $east_x) / $pitch)}]
    odb::dbRow_destroy $row
    if {$keep_west > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $keep_west $pitch
    }
    if {$keep_east > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $keep_east $pitch
    }
  }
}

set core     [$block getCoreArea]
set core_top [um [$core yMax]]
set lane     [[[ord::get_db] findMaster spg_lane] getHeight]

# Keep-out of 2 um around every lane and SRAM
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  remove_rows [expr {[um [$box xMin]] - 2}] [expr {[um [$box yMin]] - 2}] \
              [expr {[um [$box xMax]] + 2}] [expr {[um [$box yMax]] + 2}]
}

# Plain channels between lane pairs
foreach x $::env(SPG_CHANNEL_X) {
  remove_rows $x 0 [expr {$x + $::env(SPG_CHANNEL)}] $core_top
}

# Routing strip above the lanes, under the band of scan port rows
set band_bottom [expr {$core_top - $::env(SPG_BAND)}]
foreach x $::env(SPG_LANE_X) {
  remove_rows $x [expr {$lane_y + [um $lane]}] [expr {$x + [um [[[ord::get_db] findMaster spg_lane] getWidth]]}] $band_bottom
}

# Under each column, whose SRAMs stand between the DAC band and the
# column's own cells
foreach x $::env(SPG_COLUMN_X) {
  remove_rows $x 0 [expr {$x + $::env(SPG_COLUMN_WIDTH)}] $lane_y
}

# Between each SRAM stack and the row block at the column's north end
set stack_top [expr {$lane_y + 2 * [um [[[ord::get_db] findMaster fakeram_256x64] getHeight]] + $halo}]
foreach x $::env(SPG_COLUMN_X) {
  remove_rows $x $stack_top [expr {$x + $::env(SPG_COLUMN_WIDTH)}] [expr {$core_top - $::env(SPG_COLUMN_ROWS)}]
}

# Band row ends at the supply straps
# ----------------------------------------------------------------------------
# pdngen leaves out an M5 strap that has no row below it. Where a cut-out
# ended a band row between the VSS and VDD straps of a pair, the row's first
# cells reached VSS over 5.2 um of M1 and M2 rails only, and R20's clock
# buffers there dropped 12.9 mV (1.84%). Each DAC band and north band row
# now ends within 0.6 um of a whole pair (pdn.tcl: M5 pairs of 0.312 um
# every 5.4 um, the first strap centred 0.3 um from the core's west edge).
set pair_x0    [expr {[um [$core xMin]] + 0.3 - 0.06}]
set pair_width 0.312
set pair_pitch 5.4
set pair_reach 0.6
set trimmed    0
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  set y [um $origin_y]
  if {$y >= $lane_y - $halo && $y < $core_top - $::env(SPG_BAND)} continue
  set site  [$row getSite]
  set pitch [$row getSpacing]
  set west  [um $origin_x]
  set east  [um [[$row getBBox] xMax]]
  set first [expr {$pair_x0 + ceil(($west - $pair_x0) / $pair_pitch) * $pair_pitch}]
  set last  [expr {$pair_x0 + floor(($east - $pair_width - $pair_x0) / $pair_pitch) * $pair_pitch + $pair_width}]
  set new_west [expr {$first - $west > $pair_reach ? $first - 0.1 : $west}]
  set new_east [expr {$east - $last > $pair_reach ? $last + 0.1 : $east}]
  if {$new_west == $west && $new_east == $east} continue
  set start [expr {$origin_x + int(floor(double([dbu $new_west] - $origin_x) / $pitch)) * $pitch}]
  set sites [expr {int(floor(double([dbu $new_east] - $start) / $pitch))}]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $pitch
  }
  incr trimmed
}
puts "macros: $trimmed band rows trimmed to their supply straps"

# ----------------------------------------------------------------------------
# Macro placer
# ----------------------------------------------------------------------------
# The sites above are final. ORFS runs rtl_macro_placer whenever it finds a
# macro, and the placer finds no solution around 17 fixed macros (MPL-0040),
# so for this step the search for macros comes back empty.
proc find_macros {} { return "" }
