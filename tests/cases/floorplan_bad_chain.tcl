# ============================================================================
# floorplan_bad_chain.tcl : chain faults for check_floorplan
# ============================================================================

# Sourced by scripts/check_floorplan.tcl as CHECK_PRE_TCL on a stitched
# database. The head of one chain is moved onto the tail of another, behind
# a new buffer, so that one chain holds both and its port starts none.

proc feeds_si {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set output [$inst findITerm Y]
    set inputs 0
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { incr inputs }
    }
    if {$depth < 64 && $inputs == 1 && $output ne "NULL" && [$output getNet] ne "NULL"} {
      if {[feeds_si [$output getNet] [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# Tail of the chain from scan_in[0], head of the chain from scan_in[1]
proc chain_from {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  while {1} {
    set found ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} { set found $inst; break }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [feeds_si [$output getNet] 0]} { set found [list buffer $output]; break }
    }
    if {$found eq ""} break
    if {[lindex $found 0] eq "buffer"} {
      set net [[lindex $found 1] getNet]
      continue
    }
    lappend flops $found
    set net [[$found findITerm QN] getNet]
    if {![feeds_si $net 0]} break
  }
  return $flops
}

set first  [chain_from {scan_in[0]}]
set second [chain_from {scan_in[1]}]
set tail   [lindex $first end]
set head   [lindex $second 0]
puts "floorplan_bad_chain: chain 0 holds [llength $first] flops, chain 1 [llength $second]; [$head getName] SI moves to [$tail getName] QN"

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bad_chain_buffer]
set joined [odb::dbNet_create $block bad_chain_net]
[$buffer findITerm A] connect [[$tail findITerm QN] getNet]
[$buffer findITerm Y] connect $joined
[$head findITerm SI] disconnect
[$head findITerm SI] connect $joined
