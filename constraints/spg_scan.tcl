# ============================================================================
# spg_scan.tcl : shift-mode enables and the scan clock check
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {![llength $scan_flops]} {
  error "shift mode: the netlist holds no scan flop"
}

# No case analysis holds scan_en or the SE pins, so scan_en is timed from its
# port into every SE pin against the tester's budget. An ASAP7 clock gate
# whose test enable is held at 1 would also pass no clock edge in OpenSTA.

# ----------------------------------------------------------------------------
# Clock check
# ----------------------------------------------------------------------------
# Every scan flop must see the active edge of scan_clk at its clock pin.
sta::worst_slack_cmd max
set unclocked {}
foreach pin [get_pins -of_objects $scan_flops -filter "name == CLK"] {
  set edge [expr {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set arrival [get_property $pin arrival_max_$edge]
  if {"scan_clk" ni $clocks || ![string is double -strict $arrival] || $arrival < -1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "shift mode: [llength $unclocked] scan flops get no scan_clk edge, first [lrange $unclocked 0 4]"
}
puts "shift mode: scan_clk reaches all [llength $scan_flops] scan flops"
