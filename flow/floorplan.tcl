# --------------------------------------------------------------------------
# floorplan.tcl   Outline, macros, scan flops, taps, grid and pins
# --------------------------------------------------------------------------

source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design gaida_dnc
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(FLOORPLAN_DIR)/plan.tcl
set block [ord::get_db_block]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set placed {}
foreach slot $macro_slots {
    lassign $slot role pattern x y orient
    set found {}
    foreach inst $macros {
        if {[regexp $pattern [plain_name $inst]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match the $role slot ($pattern)"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
if {[llength $placed] != [llength $macros]} {
    error "floorplan: [llength $macros] macros, [llength $placed] slots"
}
puts "floorplan: [llength $placed] macros placed"

# --------------------------------------------------------------------------
# Scan flops and clock gates
# --------------------------------------------------------------------------

source flow/scan_swap.tcl

# --------------------------------------------------------------------------
# Taps and grid
# --------------------------------------------------------------------------

# Row pieces under 14 um between macros would get no taps, so they go.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

source flow/pdn.tcl

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Pins are spread within their ranges now and placed by wire length once
# the cells have a first placement.
source $::env(FLOORPLAN_DIR)/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks -random

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

report_design_area
save_stage $::env(FLOORPLAN_DIR)/floorplan
