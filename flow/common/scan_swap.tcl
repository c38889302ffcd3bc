# ============================================================================
# scan_swap.tcl : replace flops by their scan twins
# ============================================================================

# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and Vt. Clock, data
# and output keep their nets, SE joins scan_en, and SI is tied to the flop's
# own output until the chains are stitched. Instances whose names match
# SCAN_EXCLUDE (synchronizer first stages, reset synchronizers) are kept.

set block  [ord::get_db_block]

# Netlist before scan, as synthesis left it
write_verilog $::env(RESULTS_DIR)/1_synth.v

set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set kept   {}
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} continue

  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set twin [$db findMaster SDF${edge}${drive}${flavour}]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for [$master getName] ($name)"
  }

  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $twin $name]
  foreach term {CLK D QN} {
    [$scan findITerm $term] connect [dict get $nets $term]
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}

write_verilog $::env(RESULTS_DIR)/1_synth_scan.v

puts "scan swap: $swapped flops replaced, [llength $kept] kept"
foreach name $kept { puts "scan swap: kept $name" }
