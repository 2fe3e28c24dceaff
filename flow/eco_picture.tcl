# --------------------------------------------------------------------------
# eco_picture.tcl   Close-up of the cells that an ECO added
# --------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The close-up spans the new cells and a margin of 8 um.
set block [ord::get_db_block]
set margin [expr {8 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach inst [$block getInsts] {
    if {![string match $::env(PICTURE_CELLS) [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} { error "eco_picture: no cell matches $::env(PICTURE_CELLS)" }
set x0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]] + $margin}]
set unit [$block getDbUnitsPerMicron]
set area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $unit} }]
puts "eco_picture: [llength $boxes] cells in $area um"

proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M2" visible true
    gui::set_display_controls "Layers/M3" visible true
    select -type Inst -name $::env(PICTURE_CELLS) -highlight 0
    save_image -area $::area -resolution 0.15 $::env(PICTURE_PNG)
}
gui::show draw_picture false
