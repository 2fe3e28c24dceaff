# --------------------------------------------------------------------------
# route.tcl   ECO 2's nets routed among held wires
# --------------------------------------------------------------------------

source flow/setup.tcl
read_def $::env(SCRATCH_DEF)
set stem $::env(ROUTE_DIR)/route

# Every other net is a special net here, so the router leaves it alone.
# The patch keeps to M1 to M5, so that M6 and up keep their masks.
set_routing_layers -signal $::env(PATCH_LAYERS)
global_route -congestion_report_file $stem.congestion.rpt -allow_congestion
detailed_route -output_drc $stem.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer [lindex [split $::env(PATCH_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(PATCH_LAYERS) -] 1]

write_def $stem.def
