# --------------------------------------------------------------------------
# final.tcl   Fill, checks, extraction and the hand-off views
# --------------------------------------------------------------------------

source flow/setup.tcl
source flow/timing_report.tcl
source flow/clock_report.tcl
load_design $::env(ROUTE_DB) 1
set stem $::env(FINAL_DIR)

# --------------------------------------------------------------------------
# Fill and checks
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $stem/drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $stem/gaida_dnc.odb
write_def     $stem/gaida_dnc.def
write_verilog $stem/gaida_dnc.v

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $stem/gaida_dnc.spef

read_parasitics $stem/gaida_dnc.spef
report_stage_timing $stem/timing
report_insertion $stem/insertion.txt
report_clock_skew > $stem/skew.txt
report_design_area
