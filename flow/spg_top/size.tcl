# ============================================================================
# size.tcl : top die, lane and column sites from synthesis
# ============================================================================

# Writes floorplan.mk, read by config.mk and macros.tcl. West to east: L0,
# column 0/1, L1, channel, L2, column 2/3, L3, spine, L4, column 4/5, L5,
# channel, L6, column 6/7, L7.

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

# Two DAC buffer rows, then the lanes; a routing strip above the lanes,
# with two rows along the north edge for the lanes' scan port buffers
set dac_rows    [expr {2 * $row}]
set band_rows   [expr {2 * $row}]
set lane_y      [snap [expr {$margin + $dac_rows + $halo}] $row]
set core_top    [snap [expr {$lane_y + $lane_height + 4.32}] $row]
set core_height [expr {$core_top - $margin}]

# ----------------------------------------------------------------------------
# Cell area by destination
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] columns.tcl]
assign_columns
set block [ord::get_db_block]

set column_area {0.0 0.0 0.0 0.0}
set spine_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set column [expr {[info exists column_of([$inst getName])] ? $column_of([$inst getName]) : "shared"}]
  if {$column eq "shared"} {
    set spine_area [expr {$spine_area + $area}]
  } else {
    lset column_area $column [expr {[lindex $column_area $column] + $area}]
  }
}
set cell_area [expr {$spine_area + [tcl::mathop::+ {*}$column_area]}]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Every row holds top cells at the same density, apart from the DAC rows and
# the north band, which wait for the port buffers. Total row area is cell
# area / 0.53.
set target    0.53
set row_area  [expr {$cell_area / $target}]
set dac_top   [expr {$margin + $dac_rows}]
set lanes_row [expr {8 * $lane_width + 4 * $column_width + 2 * $channel}]
set band      [expr {$band_rows * 8 * $lane_width}]

# Strip beside each SRAM stack, from the DAC rows to the top of the stack
set stack_top [expr {$lane_y + 2 * $ram_height + 2.16}]
set strip     [expr {($ram_offset - 2 * $halo) * ($stack_top - $dac_top)}]
set jitter_keepout [expr {($jitter_width + 2 * $halo) * ($ram_height + 2 * $halo)}]

# The DAC rows span the die, which depends on the spine, so two passes
set spine_width [expr {$ram_offset + $jitter_width + $halo + $halo}]
foreach pass {1 2} {
  set core_width [expr {$lanes_row + $spine_width + 2 * ([snap $margin $column_x] - $margin)}]
  set density    [expr {$cell_area / ($row_area - $dac_rows * $core_width - $band)}]
  set spine_rows [expr {$spine_area / $density + $jitter_keepout}]
  set spine_width [snap [expr {max($ram_offset + $jitter_width + 2 * $halo, \
    $spine_rows / ($core_top - $dac_top) + 2 * $halo)}] $column_x]
}

# North block of each column, sized by its busiest column
set column_rows [expr {max(4 * $row, [snap [expr {([tcl::mathfunc::max {*}$column_area] / $density - $strip) \
  / ($column_width - 2 * $halo)}] $row])}]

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
puts $file [format "# cell area %.0f um2: columns %s, spine %.0f; %.1f%% outside the DAC rows and band; outline %.2f:1" \
  $cell_area [join [lmap area $column_area {format %.0f $area}] /] $spine_area \
  [expr {100 * $density}] [expr {$die_width / $die_height}]]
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
puts $file "export SPG_BAND         = $band_rows"
close $file
puts [exec cat $::env(WORK_HOME)/floorplan.mk]
