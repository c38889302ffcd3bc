# ============================================================================
# vt_share_swapped.tcl : database with a third of its cells moved to SLVT
# ============================================================================
# CASE_IN=<database> CASE_OUT=<database> openroad -exit -no_init <this file>

read_db $::env(CASE_IN)
set db [ord::get_db]

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] || [incr index] % 3} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} { $inst swapMaster $master }
}
write_db $::env(CASE_OUT)
