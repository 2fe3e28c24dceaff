# --------------------------------------------------------------------------
# place.tcl   Scan stitching, repair and detailed placement
# --------------------------------------------------------------------------

source flow/setup.tcl
source flow/timing_report.tcl
load_design $::env(GLOBAL_DB)
set_dont_use $::env(LAYOUT_DONT_USE)
set stem $::env(PLACE_DIR)

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source flow/scan_stitch.tcl
save_stage $stem/scan

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Every input but the clocks gets a buffer of its own at the pin. The
# fan-out limit then buffers scan_en and the reset tree's last stage.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup
save_stage $stem/repaired

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
save_stage $stem/placed

estimate_parasitics -placement
report_stage_timing $stem/timing
report_design_area
