# --------------------------------------------------------------------------
# eco_paths.tcl   Worst paths through the cells of an ECO, one corner
# --------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
if {$corner eq "ff"} {
    set ::env(LIB_SS) $::env(LIB_FF)
}
source scripts/routed_load.tcl

set cells [get_cells -quiet $::env(CHECK_CELLS)]
if {![llength $cells]} {
    say "ECO PATHS FAIL: no cell matches $::env(CHECK_CELLS)"
    exit 1
}
set outputs [get_pins -quiet -of_objects $cells -filter "direction == output"]
say "[llength $cells] cells, [llength $outputs] outputs, corner $corner"

# Worst setup and hold path through each output, the five worst kept
foreach kind {max min} {
    set paths [find_timing_paths -through $outputs -path_delay $kind -group_path_count 5 -sort_by_slack]
    if {![llength $paths]} {
        say "ECO PATHS FAIL: no $kind path through the cells"
        exit 1
    }
    say ""
    say "[expr {$kind eq "max" ? "setup" : "hold"}] paths through the cells"
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        say [format "  %8.1f ps  %s -> %s" [get_property $path slack] $start $end]
    }
    with_output_to_variable text [list report_checks -through $outputs -path_delay $kind -format full -digits 1]
    puts $::report $text
}
close $::report
