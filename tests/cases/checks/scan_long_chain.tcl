# ============================================================================
# scan_long_chain.tcl : writes a netlist with one 351-flop chain
# ============================================================================
# tclsh scan_long_chain.tcl <netlist>

set length 351
set out [open [lindex $argv 0] w]
puts $out "module scan_long (core_clk, scan_en, scan_in, scan_out);"
puts $out "  input core_clk, scan_en;"
puts $out "  input \[0:0\] scan_in;"
puts $out "  output \[0:0\] scan_out;"
puts $out "  wire \[$length:0\] q;"
puts $out "  assign q\[0\] = scan_in\[0\];"
for {set index 1} {$index <= $length} {incr index} {
  set previous [expr {$index - 1}]
  puts $out "  SDFHx1_ASAP7_75t_R f_$index (.QN(q\[$index\]), .D(q\[$previous\]), .SE(scan_en), .SI(q\[$previous\]), .CLK(core_clk));"
}
puts $out "  assign scan_out\[0\] = q\[$length\];"
puts $out "endmodule"
close $out
