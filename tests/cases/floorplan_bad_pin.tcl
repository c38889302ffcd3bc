# ============================================================================
# floorplan_bad_pin.tcl : lane pin and layer faults for check_floorplan
# ============================================================================

# Moves dac_code[0] to the north edge and raises the routing limit to M6.
# check_floorplan must fail pin_sides, dac_order and routing_layers.
set block [ord::get_db_block]
set die   [$block getDieArea]

foreach bpin [[$block findBTerm {dac_code[0]}] getBPins] {
  foreach box [$bpin getBoxes] {
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] \
      [expr {[$die xMax] / 2 + 100}] [expr {[$die yMax] - $height}] \
      [expr {[$die xMax] / 2 + 124}] [$die yMax]
  }
}

set ::env(MAX_ROUTING_LAYER) M6
