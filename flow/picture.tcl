# --------------------------------------------------------------------------
# picture.tcl   Layout picture of a stage's DEF
# --------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display settings hold only inside the hidden window.
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Misc/Instances/names" visible true
    save_image -resolution 0.25 $::env(PICTURE_PNG)
}
gui::show draw_picture false
