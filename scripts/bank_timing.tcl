# --------------------------------------------------------------------------
# bank_timing.tcl   Request and return slack of every bank
# --------------------------------------------------------------------------

source scripts/routed_load.tcl

# --------------------------------------------------------------------------
# Register groups
# --------------------------------------------------------------------------

# Launch sets hold flops only. Capture sets also hold the clock gates of
# the bank input register, whose enable is the grant.
foreach cell [all_registers -cells] {
    set name [plain_name $cell]
    set flop [expr {![string match ICG* [get_property $cell ref_name]]}]
    if {[regexp {^u_xbar\.(?:g_hub\[(\d+)\]\.|hub_valid\[(\d+)\])} $name -> first second]} {
        if {$flop} { dict lappend hub_regs "$first$second" $cell }
    } elseif {[regexp {^u_xbar\.(?:g_ret\[(\d+)\]\.|dr_valid\[(\d+)\])} $name -> first second]} {
        dict lappend return_regs "$first$second" $cell
    } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.(?:u_in_req\.|in_valid\$)} $name -> bank]} {
        dict lappend input_regs $bank $cell
    } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.(?:u_ret\.|ret_valid\$)} $name -> bank]} {
        if {$flop} { dict lappend result_regs $bank $cell }
    }
}
foreach group {hub_regs return_regs input_regs result_regs} {
    if {![info exists $group]} {
        say "BANK TIMING FAIL: no registers found for $group"
        exit 1
    }
}
set requesters [lsort -integer [dict keys $hub_regs]]
set banks [lsort -integer [dict keys $input_regs]]

# --------------------------------------------------------------------------
# Worst path of each bank and requester
# --------------------------------------------------------------------------

# {slack start end}, or an empty list where no constrained path exists
proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [plain_name [get_property $path startpoint]] \
                [plain_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# The worst path to each endpoint reached from one launch set, kept as
# {slack start end} under the bank or requester that owns the endpoint
proc worst_by_owner {from to owners} {
    set found {}
    foreach path [find_timing_paths -path_delay max -from $from -to $to \
                      -endpoint_path_count 1 -group_path_count 1000000] {
        set end [get_property $path endpoint]
        set owner [dict get $owners [plain_name [get_cells -of_objects $end]]]
        set slack [get_property $path slack]
        if {![dict exists $found $owner] || $slack < [lindex [dict get $found $owner] 0]} {
            dict set found $owner [list $slack [plain_name [get_property $path startpoint]] [plain_name $end]]
        }
    }
    return $found
}

set input_owner {}
set all_inputs {}
foreach bank $banks {
    foreach cell [dict get $input_regs $bank] {
        dict set input_owner [plain_name $cell] $bank
        lappend all_inputs $cell
    }
}
set return_owner {}
set all_returns {}
foreach requester $requesters {
    foreach cell [dict get $return_regs $requester] {
        dict set return_owner [plain_name $cell] $requester
        lappend all_returns $cell
    }
}

# One search per requester for the requests and one per bank for the
# returns, rather than one for each pair
set slack {}
foreach requester $requesters {
    set found [worst_by_owner [dict get $hub_regs $requester] $all_inputs $input_owner]
    foreach bank $banks {
        dict set slack $bank $requester request [expr {[dict exists $found $bank] ? [dict get $found $bank] : {}}]
    }
}
foreach bank $banks {
    set found [worst_by_owner [dict get $result_regs $bank] $all_returns $return_owner]
    foreach requester $requesters {
        dict set slack $bank $requester return [expr {[dict exists $found $requester] ? [dict get $found $requester] : {}}]
    }
}

set failures {}
foreach bank $banks {
    foreach requester $requesters {
        foreach stage {request return} {
            set worst [dict get $slack $bank $requester $stage]
            if {![llength $worst]} {
                lappend failures "bank $bank requester $requester: no $stage path"
            } elseif {[lindex $worst 0] < 0} {
                lappend failures "bank $bank requester $requester: $stage slack [format %.1f [lindex $worst 0]] ps"
            }
        }
    }
}

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

proc slack_text {worst} {
    if {![llength $worst]} { return "no path" }
    return [format %.1f [lindex $worst 0]]
}

foreach stage {request return} {
    say ""
    say "$stage paths (setup, SS, ps)"
    say [format "%-5s %-10s %9s  %s" bank requester slack "start -> end"]
    foreach bank $banks {
        foreach requester $requesters {
            set worst [dict get $slack $bank $requester $stage]
            set ends [expr {[llength $worst] ? "[lindex $worst 1] -> [lindex $worst 2]" : ""}]
            say [string trimright [format "%-5s %-10s %9s  %s" $bank $requester [slack_text $worst] $ends]]
        }
    }
}

# --------------------------------------------------------------------------
# Farthest bank
# --------------------------------------------------------------------------

set distance {}
set places [open $::env(CHECK_PLACES)]
gets $places
while {[gets $places line] >= 0} {
    lassign [split $line "\t"] bank request back
    dict set distance $bank [list $request $back]
}
close $places

set farthest {}
set longest -1
foreach bank $banks {
    if {![dict exists $distance $bank]} {
        lappend failures "bank $bank: no placement"
        continue
    }
    lassign [dict get $distance $bank] request back
    if {$request + $back > $longest} {
        set longest [expr {$request + $back}]
        set farthest $bank
    }
}

if {$farthest ne ""} {
    lassign [dict get $distance $farthest] request back
    say ""
    say "farthest bank $farthest: $request um from the hub request registers, $back um back to the return registers"
    say [format "%-6s %-44s %9s" cycle stage "slack ps"]

    set macros [get_cells -quiet "g_bank\\\[$farthest\\\].u_bank.*" -filter "ref_name =~ fake*"]
    set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
    set macro_clocks {}
    foreach pin $macro_inputs {
        if {[get_property $pin is_register_clock]} { lappend macro_clocks $pin }
    }
    if {![llength $macros] || ![llength $macro_clocks]} {
        lappend failures "bank $farthest: no macros or macro clock pins found"
    }

    set return_worst {}
    foreach requester $requesters {
        set worst [dict get $slack $farthest $requester return]
        if {[llength $worst] && (![llength $return_worst] || [lindex $worst 0] < [lindex $return_worst 0])} {
            set return_worst $worst
        }
    }

    # Cycle 1 also takes the arbiter's own state (ages, pointers and the
    # bank's nearly-full flag), which no requester owns.
    set stages [list \
        1 "hub and arbiter -> bank input register" [worst_path -to [dict get $input_regs $farthest]] \
        2 "-> macro address, data and enable" [worst_path -to $macro_inputs] \
        3 "macro read -> correction registers" [worst_path -from $macro_clocks] \
        4 "-> result register" [worst_path -to [dict get $result_regs $farthest]] \
        5 "result register -> return register" $return_worst]
    foreach {cycle stage worst} $stages {
        say [format "%-6s %-44s %9s" $cycle $stage [slack_text $worst]]
        if {![llength $worst]} {
            lappend failures "bank $farthest: no path in cycle $cycle"
        } elseif {[lindex $worst 0] < 0} {
            lappend failures "bank $farthest: cycle $cycle slack [format %.1f [lindex $worst 0]] ps"
        }
    }
}

say ""
if {[llength $failures]} {
    foreach failure $failures { say "  $failure" }
    say "BANK TIMING FAIL: [llength $failures] misses"
    close $::report
    exit 1
}
say "BANK TIMING PASS: [llength $banks] banks, [llength $requesters] requesters, farthest bank $farthest meets every stage"
close $::report
