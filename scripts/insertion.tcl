# --------------------------------------------------------------------------
# insertion.tcl   Clock insertion delay to macros and flops at SS
# --------------------------------------------------------------------------

source scripts/routed_load.tcl

set limit $::env(CHECK_INSERTION_LIMIT)
set limited_clocks $::env(CHECK_LIMITED_CLOCKS)

# {early late} of the rising edge of clock at the pin, derates included;
# empty where the clock does not reach it
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text "\n"] {
        if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $line -> early late]} {
            return [list $early $late]
        }
    }
    return {}
}

set failures {}
set rows {}

# --------------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------------

set macros {}
foreach master $::env(CHECK_MACROS) {
    lappend macros {*}[get_cells -quiet * -filter "ref_name == $master"]
}
if {![llength $macros]} {
    lappend failures "no macro instances found"
}

set macro_names {}
foreach macro [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $macros] {
    dict set macro_names [plain_name $macro] 1
    set master [get_property $macro ref_name]
    set clock_pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set port [get_lib_pins -quiet $master/[get_property $pin lib_pin_name]]
        if {[llength $port] && [get_property [lindex $port 0] is_clock]} { lappend clock_pins $pin }
    }
    if {![llength $clock_pins]} {
        lappend failures "[plain_name $macro]: no clock pin"
    }
    foreach pin $clock_pins {
        set arrival [rise_arrival $pin clk]
        if {![llength $arrival]} {
            lappend failures "[plain_name $pin]: clk does not reach it"
            continue
        }
        lappend rows [list [plain_name $pin] clk {*}$arrival]
    }
}

# --------------------------------------------------------------------------
# Flops of each clock
# --------------------------------------------------------------------------

# Clock gates are not registers to the timer, so only flops are counted.
foreach clock {clk hclk} {
    set found 0
    set unreached 0
    set low 1e30
    set high -1e30
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $macro_names [plain_name [get_cells -of_objects $pin]]]} continue
        set arrival [rise_arrival $pin $clock]
        if {![llength $arrival]} {
            incr unreached
            continue
        }
        lassign $arrival early late
        incr found
        set low [expr {min($low, $early)}]
        if {$late > $high} {
            set high $late
            set latest [plain_name $pin]
        }
    }
    if {$unreached} {
        lappend failures "$clock: $unreached flop clock pins without a rising arrival"
    }
    if {!$found} {
        lappend failures "$clock reaches no flop"
        continue
    }
    lappend rows [list "flops ($found), latest $latest" $clock $low $high]
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

say ""
say "clock insertion delay from the clock port, SS, propagated, with parasitics and derates"
say [format "%-64s %-5s %8s %8s  %s" "clock pin" clock "min ps" "max ps" verdict]
foreach row $rows {
    lassign $row name clock early late
    set verdict reported
    if {$clock in $limited_clocks} {
        set verdict met
        if {$late > $limit} {
            set verdict MISSED
            lappend failures "$name: [format %.1f $late] ps over $limit ps"
        }
    }
    say [format "%-64s %-5s %8.1f %8.1f  %s" $name $clock $early $late $verdict]
}

say ""
if {[llength $failures]} {
    foreach failure $failures { say "  $failure" }
    say "INSERTION FAIL: [llength $failures] misses (limit $limit ps on $limited_clocks)"
    close $::report
    exit 1
}
say "INSERTION PASS: every $limited_clocks clock pin at or below $limit ps"
close $::report
