# ============================================================================
# views.tcl : abstract LEF and one corner's Liberty of a block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/$::env(VIEW_STAGE).odb

# A routed database is read with its tree and extracted parasitics
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set ::spg_ideal_inputs 1
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The top applies its own source latency to each lane_clk
set_clock_latency -source 0 [all_clocks]

set folder [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]
set views [file normalize $::env(WORK_HOME)/$folder]
file mkdir $views
write_timing_model $views/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# ----------------------------------------------------------------------------
# Port stub
# ----------------------------------------------------------------------------
# The parent's synthesis reads this stub in place of the block's RTL, because
# yosys-slang keeps the generate variables of a blackboxed module as
# parameters, which the Liberty cell then lacks.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $ports $base] ? max([lindex [dict get $ports $base] 1], $bit + 1) : $bit + 1}]
    dict set ports $base [list $direction $width]
  } else {
    dict set ports $name [list $direction 0]
  }
}
set stub [open $views/$::env(DESIGN_NAME)_stub.v w]
puts $stub "(* blackbox *)"
puts $stub "module $::env(DESIGN_NAME) ("
set lines {}
dict for {name port} $ports {
  lassign $port direction width
  lappend lines [format "  %-6s %-9s %s" $direction [expr {$width ? "\[[expr {$width - 1}]:0\]" : ""}] $name]
}
puts $stub "[join $lines ",\n"]\n);\nendmodule"
close $stub
