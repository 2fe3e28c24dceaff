# --------------------------------------------------------------------------
# view_arcs.tcl   Port arcs of the flat block or of its timing model
# --------------------------------------------------------------------------

foreach lib [concat $::env(ARC_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design $::env(ARC_TOP)
if {$::env(ARC_SPEF) ne ""} {
    read_spef $::env(ARC_SPEF)
}

# The views are written without drivers, and the budgets are taken at the
# ideal edge, so that the delays of the compared ports can be set to zero.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc $::env(ARC_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# --------------------------------------------------------------------------
# Arcs
# --------------------------------------------------------------------------

# {label port clock kind}: out is clock to output, in is setup and hold
set arcs {
    {mesh_tx_hdr_valid  mesh_tx_hdr_valid  clk  out}
    {mesh_tx_dat[0]     {mesh_tx_dat[0]}   clk  out}
    {mc_cmd_valid       mc_cmd_valid       clk  out}
    {ahb_hreadyout      ahb_hreadyout      hclk out}
    {mesh_rx_hdr_valid  mesh_rx_hdr_valid  clk  in}
    {mc_rd_data[0]      {mc_rd_data[0]}    clk  in}
    {rst_n              rst_n              clk  in}
    {ahb_haddr[0]       {ahb_haddr[0]}     hclk in}
}

proc worst_slack {delay args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set out [open $::env(ARC_TABLE) w]
puts $out "arc\tkind\tmax_ps\tmin_ps"
foreach arc $arcs {
    lassign $arc label name clock kind
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    if {$kind eq "out"} {
        set_output_delay 0 -clock $clock $port
        set late [worst_slack max -to $port]
        set early [worst_slack min -to $port]
        # Clock to output: the capture edge is ideal at the port.
        set max [expr {$late eq "" ? "" : $period - $late}]
        set min [expr {$early eq "" ? "" : $early}]
    } else {
        set_input_delay 0 -clock $clock $port
        set late [worst_slack max -from $port]
        set early [worst_slack min -from $port]
        # Setup and hold times at the port, the clock tree included
        set max [expr {$late eq "" ? "" : $period - $late}]
        set min [expr {$early eq "" ? "" : -$early}]
    }
    puts $out [format "%s\t%s\t%s\t%s" $label $kind \
        [expr {$max eq "" ? "-" : [format %.1f $max]}] [expr {$min eq "" ? "-" : [format %.1f $min]}]]
}
close $out
