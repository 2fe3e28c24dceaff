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
# Scan chains by clock leaf
# --------------------------------------------------------------------------

# A shift path has no logic, so a flop whose neighbour hangs on another leaf
# misses hold at FF by the skew between the leaves. The chains keep their
# flops and are stitched again leaf by leaf, and the new shift nets are
# buffered where they run long.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set leaves [open $stem/leaves.tsv w]
puts $leaves "flop\tleaf\tx\ty\tarrival"
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![info exists arrival($leaf)]} {
        set arrival($leaf) [late_arrival [get_pins [$inst getName]/CLK] ff]
        if {$arrival($leaf) eq ""} { set arrival($leaf) 0 }
    }
    set box [$inst getBBox]
    puts $leaves [format "%s\t%s\t%.3f\t%.3f\t%.1f" [$inst getName] [$leaf getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        $arrival($leaf)]
}
close $leaves

exec {*}$::env(PYTHON) flow/scan_chains.py --flops $::env(SCAN_FLOPS) --plan $::env(SCAN_PLAN) \
    --chains $::env(SCAN_CHAINS) --order $::env(SCAN_ORDER) --leaves $stem/leaves.tsv \
    --out $stem/chains.tsv --report $stem/chains.txt
set ::env(SCAN_ORDER) $stem/chains.tsv
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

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
