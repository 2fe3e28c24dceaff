# --------------------------------------------------------------------------
# cts.tcl   Release 2.0: clock tree, timing repair and legal placement
# --------------------------------------------------------------------------

source flow/setup.tcl
source flow/timing_report.tcl
source flow/clock_report.tcl
source flow/v2/macro_taps.tcl
load_design $::env(PLACED_DB)
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set stem $::env(CTS_DIR)

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# V2_TREE selects the tree: stock, or the planned H-tree at the hub (run
# tree-h, which lost to the stock tree)
set detached [detach_macro_clocks]
set tree_args [list \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT) \
    -sink_clustering_size $::env(CTS_CLUSTER) -sink_clustering_max_diameter $::env(CTS_DIAMETER) \
    -max_skew $::env(CTS_SKEW)]
if {$::env(V2_TREE) eq "htree"} {
    source flow/v2/htree.tcl
    build_htree [file rootname $::env(SCAN_PLAN)].tcl clk $::env(CTS_ROOT) 36 $tree_args
} else {
    clock_tree_synthesis {*}$tree_args
}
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

# CHAIN_ORDER family also keeps the leaves of one family together: the
# clock gates on one tree leaf, and the flops on that leaf itself.
proc clock_family {leaf} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm CLK] getNet]
        }
    }
    return $leaf
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set family [expr {$::env(CHAIN_ORDER) eq "family"}]
set leaves [open $stem/leaves.tsv w]
puts $leaves "flop\tleaf\tx\ty\tarrival[expr {$family ? "\tfamily" : ""}]"
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![info exists arrival($leaf)]} {
        set arrival($leaf) [late_arrival [get_pins [$inst getName]/CLK] ff]
        if {$arrival($leaf) eq ""} { set arrival($leaf) 0 }
    }
    set box [$inst getBBox]
    set row [format "%s\t%s\t%.3f\t%.3f\t%.1f" [$inst getName] [$leaf getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        $arrival($leaf)]
    if {$family} { append row "\t[[clock_family $leaf] getName]" }
    puts $leaves $row
}
close $leaves

set chainer [expr {$family ? "flow/v2/scan_chains.py" : "flow/scan_chains.py"}]
exec {*}$::env(PYTHON) $chainer --flops $::env(SCAN_FLOPS) --plan $::env(SCAN_PLAN) \
    --chains $::env(SCAN_CHAINS) --order $::env(SCAN_ORDER) --leaves $stem/leaves.tsv \
    --out $stem/chains.tsv --report $stem/chains.txt
set ::env(SCAN_ORDER) $stem/chains.tsv
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design

# Lock-up latches on the steps between leaves below LOCKUP_MARGIN at FF;
# none when it is empty
if {$::env(LOCKUP_MARGIN) ne ""} {
    source flow/v2/lockup.tcl
    insert_lockups $stem/chains.tsv $::env(LOCKUP_MARGIN)
}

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
