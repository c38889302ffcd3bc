# ============================================================================
# columns.tcl : top cells that belong to each SRAM column
# ============================================================================

# Synthesis keeps hierarchical names on flops only, so a logic cell goes to
# the column whose registers, lane pins or SRAM pins its fan-in cone feeds.
# Cells that feed more than one column are left out and belong to the spine.

proc sequential {inst} {
  expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]}
}

proc claim {inst column take_flops} {
  global column_of
  set name [$inst getName]
  if {[sequential $inst] && !$take_flops} return
  if {[info exists column_of($name)]} {
    if {$column_of($name) eq $column || $column_of($name) eq "shared"} return
    set column shared
  }
  set column_of($name) $column
  if {[sequential $inst]} return
  claim_inputs $inst $column $take_flops
}

proc claim_inputs {inst column take_flops} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [$driver getInst] ne $inst} {
        claim [$driver getInst] $column $take_flops
      }
    }
  }
}

# Fills column_of: instance name to column 0-3, or shared
proc assign_columns {} {
  global column_of
  array unset column_of
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^u_lane([0-7])$} $name -> lane] ||
        [regexp {^g_memory\\?\[([0-7])\\?\]\.u_pattern_ram} $name -> lane]} {
      claim_inputs $inst [expr {$lane / 2}] 1
    } elseif {[sequential $inst] && ([regexp {^g_memory\\?\[([0-7])\\?\]} $name -> lane] ||
                                    [regexp {^collect_[a-z]+\\?\[([0-7])\\?\]} $name -> lane])} {
      set column_of($name) [expr {$lane / 2}]
      claim_inputs $inst [expr {$lane / 2}] 0
    } elseif {[sequential $inst] && [regexp {^g_column\\?\[([0-3])\\?\]} $name -> column]} {
      set column_of($name) $column
      claim_inputs $inst $column 0
    }
  }
}
