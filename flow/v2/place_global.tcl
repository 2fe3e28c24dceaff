# --------------------------------------------------------------------------
# place_global.tcl   Release 2.0: kept pins, global placement and spares
# --------------------------------------------------------------------------

source flow/setup.tcl
load_design $::env(FLOORPLAN_DB)
set_dont_use $::env(LAYOUT_DONT_USE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The pins take the shapes of release 1.1 (V2_PINS, from its routed DEF),
# so that the abstract's pins and pin order stay as they are.
set pins [open $::env(V2_PINS)]
set count 0
while {[gets $pins line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line \t] name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "place_global: no port $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr count
}
close $pins
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "place_global: port [$bterm getName] has no pin" }
    incr count -1
}
if {$count != 0} { error "place_global: $count pins listed but not in the design" }
puts "place_global: [llength [$block getBTerms]] ports, signal pins as release 1.1"

global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/scan_dump.tcl

# Spare clusters, planned on this placement
write_def $::env(PLACE_DIR)/global_cells.def
exec {*}$::env(PYTHON) flow/v2/spare_plan.py --def $::env(PLACE_DIR)/global_cells.def \
    --plan $::env(FLOORPLAN_DIR)/plan.json --lef {*}$::env(CELL_LEF) --radius $::env(SPARE_RADIUS) \
    --out $::env(PLACE_DIR)/spares.tsv --report $::env(PLACE_DIR)/spares.txt
set ::env(SPARE_PLAN) $::env(PLACE_DIR)/spares.tsv
source flow/v2/spares.tcl

save_stage $::env(PLACE_DIR)/global
