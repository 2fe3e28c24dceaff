# --------------------------------------------------------------------------
# merge.tcl   The spliced DEF as the ECO 2 database
# --------------------------------------------------------------------------

source flow/setup.tcl
read_def $::env(SPLICED_DEF)
write_db $::env(MERGE_DIR)/eco.odb
