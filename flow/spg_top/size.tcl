# ============================================================================
# size.tcl : top die, lane and column sites from synthesis
# ============================================================================

# Writes floorplan.mk (DIE_AREA, CORE_AREA and the SPG_* sites read by
# macros.tcl and rows.tcl). West to east: L0, column 0/1, L1, channel, L2,
# column 2/3, L3, spine, L4, column 4/5, L5, channel, L6, column 6/7, L7.

read_db $::env(RESULTS_DIR)/1_synth.odb

proc um_of {master side} {
  ord::dbu_to_microns [[[ord::get_db] findMaster $master] get$side]
}
proc snap {value grid} { format %.3f [expr {ceil($value / $grid - 1e-9) * $grid}] }

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------
set lane_width   [um_of spg_lane Width]
set lane_height  [um_of spg_lane Height]
set ram_width    [um_of fakeram_256x64 Width]
set ram_height   [um_of fakeram_256x64 Height]
set jitter_width [um_of fakeram7_256x32 Width]

set row      0.27
set column_x 0.432
set halo     2.0
set margin   1.08
set channel  4.32

# West of each SRAM stack a strip of rows for its input hold buffers, with a
# keep-out to the lane and to the SRAM on either side
set buffer_strip 2.7
set ram_offset   [snap [expr {$halo + $buffer_strip + $halo}] $column_x]
set column_width [snap [expr {$ram_offset + $ram_width + $halo}] $column_x]

# Two DAC buffer rows, then the lanes; a routing strip above the lanes
set dac_rows    [expr {2 * $row}]
set lane_y      [snap [expr {$margin + $dac_rows + $halo}] $row]
set core_top    [snap [expr {$lane_y + $lane_height + 4.32}] $row]
set core_height [expr {$core_top - $margin}]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------
# Column rows hold the pattern controllers and the feed and collect
# registers, the spine the rest
set column_area 0.0
set spine_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(g_memory|feed_|collect_)} [$inst getName]]} {
    set column_area [expr {$column_area + $area}]
  } else {
    set spine_area [expr {$spine_area + $area}]
  }
}

set target 0.53
set strip_rows [expr {4 * ($ram_offset - 2 * $halo) * 2 * ($ram_height + $halo)}]

# North row block of each column, at least 4 rows
set column_rows [expr {max(4 * $row, [snap [expr {($column_area / $target - $strip_rows) / 4 / ($column_width - 2 * $halo)}] $row])}]

# Spine width covers the rest of the rows (the jitter SRAM stands in it)
# Spine rows lose the lanes' keep-outs on both sides and the jitter SRAM's
set spine_rows [expr {($column_area + $spine_area) / $target - $strip_rows \
                      - 4 * $column_rows * ($column_width - 2 * $halo) - $dac_rows * 5 * $core_height}]
set jitter_keepout [expr {($jitter_width + 2 * $halo) * ($ram_height + 2 * $halo)}]
set spine_width [snap [expr {max($ram_offset + $jitter_width + $halo + 5.0, \
  ($spine_rows + $jitter_keepout) / ($core_height - $dac_rows) + 2 * $halo)}] $column_x]

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
set x [snap $margin $column_x]
set lanes {}
set columns {}
foreach part {lane column lane channel lane column lane spine lane column lane channel lane column lane} {
  switch $part {
    lane    { lappend lanes $x;    set x [snap [expr {$x + $lane_width}] $column_x] }
    column  { lappend columns $x;  set x [snap [expr {$x + $column_width}] $column_x] }
    channel { lappend channels $x; set x [snap [expr {$x + $channel}] $column_x] }
    spine   { set spine $x;        set x [snap [expr {$x + $spine_width}] $column_x] }
  }
}
set core_right $x
set die_width  [snap [expr {$core_right + $margin}] $column_x]
set die_height [snap [expr {$core_top + $margin}] $row]

set file [open $::env(WORK_HOME)/floorplan.mk w]
puts $file "# Written by flow/spg_top/size.tcl from [file tail $::env(RESULTS_DIR)]/1_synth.odb"
puts $file [format "# cell area %.0f um2 (columns %.0f, spine %.0f), outline %.2f:1" \
  [expr {$column_area + $spine_area}] $column_area $spine_area [expr {$die_width / $die_height}]]
puts $file "export DIE_AREA         = 0 0 $die_width $die_height"
puts $file "export CORE_AREA        = $margin $margin [format %.3f [expr {$die_width - $margin}]] $core_top"
puts $file "export SPG_LANE_X       = $lanes"
puts $file "export SPG_LANE_Y       = $lane_y"
puts $file "export SPG_COLUMN_X     = $columns"
puts $file "export SPG_COLUMN_WIDTH = $column_width"
puts $file "export SPG_COLUMN_ROWS  = $column_rows"
puts $file "export SPG_RAM_OFFSET   = $ram_offset"
puts $file "export SPG_CHANNEL_X    = $channels"
puts $file "export SPG_CHANNEL      = $channel"
puts $file "export SPG_SPINE_X      = $spine"
puts $file "export SPG_SPINE_WIDTH  = $spine_width"
close $file
puts [exec cat $::env(WORK_HOME)/floorplan.mk]
