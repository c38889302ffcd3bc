# ============================================================================
# hold_share_padded.tcl : database padded with hold buffers past 8%
# ============================================================================
# CASE_IN=<database> CASE_OUT=<database> openroad -exit -no_init <this file>

read_db $::env(CASE_IN)
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Buffers for a fifth of the cell count come to about 9% of the area
set count [expr {[llength [$block getInsts]] * 20 / 100}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer hold_padding_$index
}
write_db $::env(CASE_OUT)
