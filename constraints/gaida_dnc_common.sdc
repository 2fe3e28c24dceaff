# --------------------------------------------------------------------------
# gaida_dnc_common.sdc   Margins, drivers, loads and derates for every mode
# --------------------------------------------------------------------------

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% at
# every corner.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers, because
# the neighbours' port registers are matched to this block's insertion delay.
proc port_budget {clock ports budget args} {
    set edge    [concat [at_mean_arrival $clock] $args]
    set inputs  [get_ports -quiet -filter "direction == input"  $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay  {*}$edge -max $budget $inputs
        set_input_delay  {*}$edge -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $budget $outputs
        set_output_delay {*}$edge -min 0       $outputs
    }
}
