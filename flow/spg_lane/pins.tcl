# ============================================================================
# pins.tcl : lane pin sides and DAC pin order
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]

proc port_names {pattern} {
  lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# 32 sample slices with lane_clk in a slice of its own at the centre. Sample i
# (dac_code[6i+5:6i]) sits in slice i west of the centre, i + 1 east of it.
set slice [expr {$width / 33.0}]

for {set sample 0} {$sample < 32} {incr sample} {
  set position [expr {$sample < 16 ? $sample : $sample + 1}]
  set west [format %.3f [expr {$position * $slice}]]
  set east [format %.3f [expr {($position + 1) * $slice}]]
  set bits {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend bits "dac_code\[[expr {6 * $sample + $bit}]\]"
  }
  set_io_pin_constraint -region bottom:$west-$east -pin_names $bits -group -order
}

set west [format %.3f [expr {16 * $slice}]]
set east [format %.3f [expr {17 * $slice}]]
set_io_pin_constraint -region bottom:$west-$east -pin_names lane_clk

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
set centre [expr {$width / 2}]
set_io_pin_constraint -region top:[format %.3f [expr {$centre - 1}]]-[format %.3f [expr {$centre + 1}]] \
  -pin_names core_clk

set north {}
foreach pattern {rst_n cfg_* ctl_* mod_* pm_* sts_* scan_*} {
  lappend north {*}[port_names $pattern]
}
set_io_pin_constraint -region top:* -pin_names $north
