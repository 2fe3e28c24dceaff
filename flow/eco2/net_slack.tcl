# --------------------------------------------------------------------------
# net_slack.tcl   Slack through the nets that ECO 2 may tap
# --------------------------------------------------------------------------

source flow/setup.tcl
load_design $::env(START_DB) 1
read_parasitics $::env(START_SPEF)
set block [ord::get_db_block]

# Worst setup slack at SS and hold slack at FF through each net's driver
set out [open $::env(SLACK_FILE) w]
puts $out "# net\tsetup_ss_ps\thold_ff_ps, written by flow/eco2/net_slack.tcl"
set names [open $::env(NETS_FILE)]
while {[gets $names name] >= 0} {
    if {$name eq "" || [string index $name 0] eq "#"} { continue }
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $net]} {
        puts "NET SLACK FAIL: no net $name"
        exit 1
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set row [list $name]
    foreach {corner delay} {ss max ff min} {
        set path [find_timing_paths -through [lindex $driver 0] -path_delay $delay -corner $corner]
        lappend row [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
    }
    puts $out [join $row "\t"]
}
close $names
close $out
