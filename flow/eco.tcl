# --------------------------------------------------------------------------
# eco.tcl   Edits on the routed database, routed again in place
# --------------------------------------------------------------------------

# The edits come from ECO_EDITS, a Tcl file of netlist and placement
# commands. Without one the round repairs timing only. Unchanged cells are
# locked while the new ones are legalized, and only the nets whose pins
# changed or moved are routed again.

source flow/setup.tcl
source flow/timing_report.tcl
load_design $::env(ROUTE_DB) 1
set_dont_use $::env(LAYOUT_DONT_USE)
set stem $::env(ECO_DIR)
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}

estimate_parasitics -global_routing
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $stem/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)

save_stage $stem/eco
estimate_parasitics -global_routing
report_stage_timing $stem/timing
