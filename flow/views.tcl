# --------------------------------------------------------------------------
# views.tcl   Hand-off views of the routed block, one corner a run
# --------------------------------------------------------------------------

set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set stem   $::env(VIEWS_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}

# Only one corner's libraries are loaded. With several in one session the
# fast model takes the slow corner's clock-to-output.
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}

read_db $::env(VIEWS_DB)

# Drivers are left out of the views' constraints. The model would count
# the slow library's driving cell into every arc, at every corner.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# --------------------------------------------------------------------------
# Constraints for the top
# --------------------------------------------------------------------------

# The top's copy is read with the tree taken as ideal, so its budgets name
# the clock alone and no register inside the block.
if {$corner eq "ss"} {
    set ::clock_tree_built 0
    set ::scan_free 0
    read_sdc $::env(FLOW_SDC)
    write_sdc $stem/gaida_dnc.sdc
}

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

set ::clock_tree_built 1
set ::scan_free 0
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name gaida_dnc_$corner $stem/gaida_dnc_$corner.lib

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# The supply pins are the M9 straps, which the top feeds where its own
# straps cross them.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stem/gaida_dnc.lef
}
