# --------------------------------------------------------------------------
# cts.tcl   Clock tree, timing repair and legal placement
# --------------------------------------------------------------------------

source flow/setup.tcl
source flow/timing_report.tcl
source flow/clock_report.tcl
source flow/macro_taps.tcl
load_design $::env(PLACED_DB)
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set stem $::env(CTS_DIR)

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

set detached [detach_macro_clocks]
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT) \
    -sink_clustering_size $::env(CTS_CLUSTER) -sink_clustering_max_diameter $::env(CTS_DIAMETER) \
    -max_skew $::env(CTS_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_macro_clocks $detached $::env(MACRO_LEAD) $::env(MACRO_REACH) $::env(MACRO_BUFFER) $::env(MACRO_DELAY)

# The port budgets count from the mean arrival at the port registers once
# the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
save_stage $stem/tree

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
# Only ends that miss the margin are padded.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
detailed_placement
check_placement -verbose

save_stage $stem/cts

estimate_parasitics -placement
report_stage_timing $stem/timing
report_clock_skew > $stem/skew.txt
report_insertion $stem/insertion.txt
report_design_area
