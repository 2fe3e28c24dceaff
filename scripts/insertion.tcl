# --------------------------------------------------------------------------
# insertion.tcl   Clock insertion delay to macros and flops, one corner
# --------------------------------------------------------------------------

# The loader reads the libraries named in LIB_SS. A fast-corner session
# hands it the FF set, so that only one corner is ever loaded.
set corner $::env(CHECK_CORNER)
if {$corner eq "ff"} {
    set ::env(LIB_SS) $::env(LIB_FF)
}
source scripts/routed_load.tcl

set limit $::env(CHECK_INSERTION_LIMIT)
set limited_clocks [expr {$limit eq "none" ? {} : $::env(CHECK_LIMITED_CLOCKS)}]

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
set table {}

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
        lappend table [list macro [plain_name $macro] $master [get_property $pin lib_pin_name] clk 1 {*}$arrival \
            [plain_name $pin] [plain_name $pin] [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]]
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
    set earliest ""
    set sum 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $macro_names [plain_name [get_cells -of_objects $pin]]]} continue
        set arrival [rise_arrival $pin $clock]
        if {![llength $arrival]} {
            incr unreached
            continue
        }
        lassign $arrival early late
        incr found
        set sum [expr {$sum + ($early + $late) / 2.0}]
        if {$early < $low} {
            set low $early
            set earliest [plain_name $pin]
        }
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
    lappend table [list flops flops - - $clock $found $low $high $earliest $latest [expr {$sum / $found}]]
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set rows_out [open $::env(CHECK_TABLE) w]
puts $rows_out "kind\tinstance\tmaster\tpin\tclock\tcount\tmin_ps\tmax_ps\tmin_at\tmax_at\tmean_ps"
foreach row $table {
    lassign $row kind instance master pin clock count early late first last mean
    puts $rows_out [format "%s\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%s\t%s\t%.1f" \
        $kind $instance $master $pin $clock $count $early $late $first $last $mean]
}
close $rows_out

say ""
say "clock insertion delay from the clock port, [string toupper $corner], propagated, with parasitics and derates"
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
    say "INSERTION FAIL: [llength $failures] misses at [string toupper $corner] (limit $limit ps on $limited_clocks)"
    close $::report
    exit 1
}
if {[llength $limited_clocks]} {
    say "INSERTION PASS: every $limited_clocks clock pin at or below $limit ps at [string toupper $corner]"
} else {
    say "INSERTION PASS: every clock pin reached at [string toupper $corner], no limit at this corner"
}
close $::report
