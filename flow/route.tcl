# --------------------------------------------------------------------------
# route.tcl   Global routing, repair, antennas and detailed routing
# --------------------------------------------------------------------------

source flow/setup.tcl
source flow/timing_report.tcl
load_design $::env(CTS_DB) 1
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set stem $::env(ROUTE_DIR)

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(LAYER_ADJUSTMENT)

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

global_route -congestion_report_file $stem/congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup
# Only ends that miss the margin are padded. Padding ends that meet it
# narrowly cost over 2,000 buffers at global routing.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $stem/congestion.rpt

repair_antennas
check_antennas
save_stage $stem/grt

estimate_parasitics -global_routing
report_stage_timing $stem/grt_timing

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

detailed_route -output_drc $stem/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
check_antennas
save_stage $stem/route
