# --------------------------------------------------------------------------
# routed_load.tcl   Routed netlist, parasitics and constraints at SS
# --------------------------------------------------------------------------

foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design gaida_dnc

read_spef $::env(CHECK_SPEF)

# The port budgets are left at the ideal clock edge. They do not enter a
# register-to-register path or an insertion delay, and measuring the tree's
# mean arrival for them costs minutes in the timer.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
foreach extra $::env(CHECK_EXTRA_SDC) {
    read_sdc $extra
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]

proc say {text} {
    puts $::report $text
    puts $text
}

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}
