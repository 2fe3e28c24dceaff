# --------------------------------------------------------------------------
# timing_report.tcl   Setup summary and the worst paths by unit
# --------------------------------------------------------------------------

# $stem.txt gets the summary and the worst paths in full, and
# $stem.units.txt the endpoints within 5% of the period of failing, grouped
# by the units at their two ends, so that RTL fixes can be aimed.

proc unit_of_pin {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return "port"
}

proc report_stage_timing {stem} {
    set summary [open $stem.txt w]
    foreach {label delay} {setup max hold min} {
        set worst 1e30
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts $summary [format "%-6s worst slack %8.1f ps   total negative %10.1f ps" \
            $label $worst [sta::total_negative_slack -$delay]]
    }
    close $summary
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $stem.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stem.txt

    set groups {}
    set near [expr {0.05 * [get_property [get_clocks clk] period]}]
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $near] {
        set key "[unit_of_pin [get_property $path startpoint]] -> [unit_of_pin [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack] }
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    }
    set rows [lsort -real -index 2 [lmap {key value} $groups { list $key {*}$value }]]
    set out [open $stem.units.txt w]
    puts $out [format "%-34s %9s %10s" "start unit -> end unit" "endpoints" "worst ps"]
    foreach row $rows {
        lassign $row key count worst
        puts $out [format "%-34s %9d %10.1f" $key $count $worst]
    }
    close $out
}
