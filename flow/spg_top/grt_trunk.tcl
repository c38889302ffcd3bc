# ============================================================================
# grt_trunk.tcl : trunk delay on the final global route
# ============================================================================

# The tree step balances the trunk on a global route of its own, and the
# final global route may take the trunk nets on other paths (R28: 322.0 to
# 338.8 ps at the tree step, 275.3 to 492.3 ps routed). The lanes' core_clk
# pins are read again on the guides that detailed route follows.
set arrivals {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend arrivals [get_property [get_pins u_lane$lane/core_clk] arrival_max_rise]
}
puts "grt trunk: lanes' core_clk pins [join [lmap arrival $arrivals { format %.1f $arrival }] {, }] ps"
puts [format "grt trunk: %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
