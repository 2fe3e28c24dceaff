# --------------------------------------------------------------------------
# gaida_dnc_shift.sdc   Scan shift mode at 100 MHz
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period 10000.0 [get_ports clk]
create_clock -name hclk -period 10000.0 [get_ports hclk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift holds scan_en high, which selects the scan inputs of every
# flop and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/gaida_dnc_common.sdc

# --------------------------------------------------------------------------
# Clock crossing
# --------------------------------------------------------------------------

# The chains stay inside their domains, and the tester may drive clk and
# hclk from separate sources. Functional paths that still cross are bounded
# to one shift period without a hold check.
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# --------------------------------------------------------------------------
# Ports (30% of the shift period)
# --------------------------------------------------------------------------

set clk_scan {}
for {set bit 0} {$bit < 15} {incr bit} {
    lappend clk_scan scan_in\[$bit\] scan_out\[$bit\]
}

port_budget clk  [concat mesh_* mc_* rst_n $clk_scan]            3000
port_budget hclk {ahb_* hresetn scan_in[15] scan_out[15]}        3000
port_budget clk  scan_en 3000
port_budget hclk scan_en 3000 -add_delay
