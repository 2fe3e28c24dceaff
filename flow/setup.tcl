# --------------------------------------------------------------------------
# setup.tcl   Libraries and settings shared by every layout stage
# --------------------------------------------------------------------------

set_thread_count $::env(THREADS)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}

# From the clock tree on, setup and hold are timed at SS and FF alike. The
# macros have a typical view only, which serves both corners.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "ss ff"} {
    define_corners ss ff
    foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] { read_liberty -corner ss $lib }
    foreach lib [concat $::env(LIB_FF) $::env(MACRO_LIB)] { read_liberty -corner ff $lib }
} else {
    foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] { read_liberty $lib }
}

# The layout flow times scan_en as a data input, so shift paths are
# repaired for hold with the functional ones.
set ::scan_free 1

# After the tree the constraints are read with clock_tree_built set, so
# that the port budgets count from the tree's mean arrival. The platform
# rates clock wire at M2's resistance, but the tree runs on M5 and above,
# so it is estimated there.
proc load_design {database {tree 0}} {
    read_db $database
    set ::clock_tree_built $tree
    read_sdc $::env(FLOW_SDC)
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Extracted wires for each corner on its own, as sign-off times them. The
# port budgets name a register near the mean clock arrival when the
# constraints are read, so they are read again on the extracted wires.
# Chosen on estimates, that register came 4.6 ps late at FF, and the flow
# read 11.0 ps of hold on a port path that sign-off read at 1.0 ps.
proc read_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

proc save_stage {stem} {
    write_db  $stem.odb
    write_def $stem.def
}
