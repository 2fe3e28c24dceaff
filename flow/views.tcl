# --------------------------------------------------------------------------
# views.tcl   Hand-off views of the routed block, one corner a run
# --------------------------------------------------------------------------

set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set stem   $::env(VIEWS_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
if {$corner eq "ss"} {
    set libs [concat $::env(LIB_SS) $::env(MACRO_LIB)]
} else {
    set libs [concat $::env(LIB_FF) $::env(MACRO_LIB)]
}
foreach lib $libs {
    read_liberty $lib
}

read_db $::env(FINAL_DB)

# Drivers are left out of a view's constraints, because the slow corner's
# driving cell would count into every arc of the fast view too.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
set ::scan_free 0
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name gaida_dnc_$corner $stem/gaida_dnc_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stem/gaida_dnc.lef
    write_sdc -map_hpins $stem/gaida_dnc.sdc
}
