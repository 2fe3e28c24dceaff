# --------------------------------------------------------------------------
# spare_picture.tcl   The whole layout with the spare cells highlighted
# --------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr count }
}
if {!$count} { error "spare_picture: no spare cell" }
puts "spare_picture: $count spare cells"

proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    select -type Inst -name spare_* -highlight 0
    save_image -resolution 0.25 $::env(PICTURE_PNG)
}
gui::show draw_picture false
