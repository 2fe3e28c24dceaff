# --------------------------------------------------------------------------
# gaida_dnc_func.sdc   Functional mode, core clock at 1.2 GHz
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period 833.3  [get_ports clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

if {![info exists ::scan_free] || !$::scan_free} {
    # Scan shift is off in functional mode. The layout flow sets scan_free
    # and leaves scan_en timed, so that shift paths get hold repair too.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/gaida_dnc_common.sdc

# --------------------------------------------------------------------------
# Clock crossing
# --------------------------------------------------------------------------

# clk and hclk are asynchronous. The configuration bridge carries held
# address and data beside a synchronized handshake, so each direction is
# bounded to one core clock period and hold is not checked.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# --------------------------------------------------------------------------
# Mesh stop (clk)
# --------------------------------------------------------------------------

port_budget clk mesh_* 330

# --------------------------------------------------------------------------
# Memory controller (clk)
# --------------------------------------------------------------------------

port_budget clk mc_* 420

# --------------------------------------------------------------------------
# AHB-Lite (hclk)
# --------------------------------------------------------------------------

port_budget hclk ahb_* 1100

# --------------------------------------------------------------------------
# Resets and scan
# --------------------------------------------------------------------------

set clk_scan {}
for {set bit 0} {$bit < 15} {incr bit} {
    lappend clk_scan scan_in\[$bit\] scan_out\[$bit\]
}

port_budget clk  [concat rst_n $clk_scan]               250
port_budget hclk {hresetn scan_in[15] scan_out[15]}     750

if {![info exists ::scan_free] || !$::scan_free} {
    # scan_en reaches registers of both domains.
    port_budget clk  scan_en 250
    port_budget hclk scan_en 750 -add_delay
} else {
    # The layout flow times scan_en from clk alone, in one cycle, through
    # its buffer tree.
    port_budget clk scan_en 250
}
