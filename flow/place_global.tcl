# --------------------------------------------------------------------------
# place_global.tcl   Timing-driven global placement
# --------------------------------------------------------------------------

source flow/setup.tcl
load_design $::env(FLOORPLAN_DB)
set_dont_use $::env(LAYOUT_DONT_USE)

# A first placement without the pins, then the pins by wire length within
# their ranges, then the timing-driven placement.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOORPLAN_DIR)/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage $::env(PLACE_DIR)/global
source flow/scan_dump.tcl
