# --------------------------------------------------------------------------
# picture.tcl   Close-up of the spares that ECO 2 uses
# --------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The close-up spans the used spares and a margin of 6 um.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set margin [expr {6 * $unit}]
set names {}
set handle [open $::env(PICTURE_CELLS)]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names [lindex [split $line "\t"] 0]
}
close $handle
set boxes {}
foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco2 picture: no cell $name" }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set x0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]] + $margin}]
set area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $unit} }]
puts "eco2 picture: [llength $boxes] cells in $area um"

proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {M2 M3 M4 M5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    foreach net [$::block getNets] {
        if {[string match eco2_* [$net getName]]} {
            select -type Net -name [$net getName] -highlight 1
        }
    }
    foreach name $::names {
        select -type Inst -name $name -highlight 3
    }
    save_image -area $::area -resolution 0.1 $::env(PICTURE_PNG)
}
gui::show draw_picture false
