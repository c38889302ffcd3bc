# ============================================================================
# utilization_no_rows.tcl : database with its rows removed
# ============================================================================
# CASE_IN=<database> CASE_OUT=<database> openroad -exit -no_init <this file>

read_db $::env(CASE_IN)
foreach row [[ord::get_db_block] getRows] {
  odb::dbRow_destroy $row
}
write_db $::env(CASE_OUT)
