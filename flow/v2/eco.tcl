# --------------------------------------------------------------------------
# eco.tcl   Release 2.0: ECO round on the routed database
# --------------------------------------------------------------------------

# The edits come from ECO_EDITS, a Tcl file of netlist and placement
# commands. Without one the round only mends what is left: unbuffered
# ports, slew and load limits and failing paths, timed on the extracted
# wires. Unchanged cells are locked while the new ones are legalized, and
# only the nets whose pins changed or moved are routed again. The final
# stage starts from here.

source flow/setup.tcl
source flow/timing_report.tcl
load_design $::env(ROUTE_DB) 1
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set stem $::env(ECO_DIR)
set block [ord::get_db_block]

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# The routed wires are extracted. Nets that the round adds or changes are
# estimated.
estimate_parasitics -global_routing
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $stem/route.spef
read_parasitics $stem/route.spef
report_stage_timing $stem/route_timing

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
# Ports that reach logic directly get a buffer of their own, and slew and
# load limits are mended before timing. PORT_LOADS names the first loads
# that serve as the port's buffer.
foreach port [get_ports -quiet *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_property $port direction] ne "input" || [get_full_name $port] in {clk hclk}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set logic [lmap pin $loads {
        set cell [get_property [$pin instance] ref_name]
        if {[regexp $::env(PORT_LOADS) $cell]} continue
        set cell
    }]
    if {[llength $logic]} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_full_name $net] -buffer_name port_buffer -net_name port_net
    }
}
repair_design -slew_margin $::env(SLEW_MARGIN)

# Only failing paths are touched, so that a clean layout stays as it is:
# setup repair changes a few cells at a time without moving others, and
# hold repair pads only the ends that miss the margin.
repair_timing -setup -few_cells -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only

# A delay cell put in here can drive more than its slew limit allows, so
# slew is mended once more, and hold again where that made an end miss.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only

# Only new and resized cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# Nets are routed again where a cell on them is new, moved or resized, or
# where their pins changed.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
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
report_stage_timing $stem/timing
