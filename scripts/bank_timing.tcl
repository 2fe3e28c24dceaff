# --------------------------------------------------------------------------
# bank_timing.tcl   Directory read pipeline slack of every bank
# --------------------------------------------------------------------------

source scripts/routed_load.tcl

set period [get_property [get_clocks clk] period]
set requester_names {0 "slot 0" 1 "slot 1" 2 prefetch 3 config}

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
        if {$flop} { dict lappend return_flops "$first$second" $cell }
    } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.(?:u_in_req\.|in_valid\$)} $name -> bank]} {
        dict lappend input_regs $bank $cell
        if {$flop} { dict lappend input_flops $bank $cell }
    } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.(?:u_ret\.|ret_valid\$)} $name -> bank]} {
        if {$flop} { dict lappend result_regs $bank $cell }
    }
}
foreach group {hub_regs return_regs return_flops input_regs input_flops result_regs} {
    if {![info exists $group]} {
        say "BANK TIMING FAIL: no registers found for $group"
        exit 1
    }
}
set requesters [lsort -integer [dict keys $hub_regs]]
set banks [lsort -integer [dict keys $input_regs]]

# --------------------------------------------------------------------------
# Path searches
# --------------------------------------------------------------------------

# Clock periods between launch and capture of one path, read from its
# report, so that a multicycle or a half-cycle stage shows in the count.
# A path is valid only until the next search.
proc path_cycles {path} {
    with_output_to_variable text [list sta::report_path_end $path]
    set edges [regexp -all -inline {\n\s*[-\d.]+\s+([-\d.]+)\s+clock clk \((?:rise|fall) edge\)} $text]
    if {[llength $edges] != 4} { return 0 }
    set cycles [expr {round(([lindex $edges 3] - [lindex $edges 1]) / $::period * 2) / 2.0}]
    return [expr {$cycles == int($cycles) ? int($cycles) : $cycles}]
}

proc path_entry {path} {
    return [list [get_property $path slack] [plain_name [get_property $path startpoint]] \
        [plain_name [get_property $path endpoint]] [path_cycles $path]]
}

# {slack start end cycles} of the worst path, or an empty list where no
# constrained path exists
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return [expr {[llength $worst] ? [path_entry $worst] : {}}]
}

# The worst path to each endpoint reached from one launch set, kept as
# {slack start end cycles} under the bank or requester that owns the
# endpoint
proc worst_by_owner {from to owners} {
    set found {}
    foreach path [find_timing_paths -path_delay max -from $from -to $to \
                      -endpoint_path_count 1 -group_path_count 1000000] {
        set owner [dict get $owners [plain_name [get_cells -of_objects [get_property $path endpoint]]]]
        if {![dict exists $found $owner] || [get_property $path slack] < [get_property [dict get $found $owner] slack]} {
            dict set found $owner $path
        }
    }
    dict for {owner path} $found {
        dict set found $owner [path_entry $path]
    }
    return $found
}

proc owners {groups keys} {
    set owner {}
    set cells {}
    foreach key $keys {
        foreach cell [dict get $groups $key] {
            dict set owner [plain_name $cell] $key
            lappend cells $cell
        }
    }
    return [list $owner $cells]
}

# --------------------------------------------------------------------------
# Cycles 0 and 6: issue to hub register, return register to its user
# --------------------------------------------------------------------------

set stage {}
foreach requester $requesters {
    dict set stage $requester 0 [worst_path -to [dict get $hub_regs $requester]]
    dict set stage $requester 6 [worst_path -from [dict get $return_flops $requester]]
}

# --------------------------------------------------------------------------
# Cycles 1 and 5: crossbar transit each way
# --------------------------------------------------------------------------

# One search per requester for the requests and one per bank for the
# returns, rather than one for each pair
lassign [owners $input_regs $banks] input_owner all_inputs
lassign [owners $return_regs $requesters] return_owner all_returns
set pair {}
foreach requester $requesters {
    set found [worst_by_owner [dict get $hub_regs $requester] $all_inputs $input_owner]
    foreach bank $banks {
        dict set pair $bank $requester 1 [expr {[dict exists $found $bank] ? [dict get $found $bank] : {}}]
    }
}
foreach bank $banks {
    set found [worst_by_owner [dict get $result_regs $bank] $all_returns $return_owner]
    foreach requester $requesters {
        dict set pair $bank $requester 5 [expr {[dict exists $found $requester] ? [dict get $found $requester] : {}}]
    }
}

# --------------------------------------------------------------------------
# Cycles 2 to 4: inside the bank
# --------------------------------------------------------------------------

# The slack is the worst path into the stage's registers from any start,
# write-buffer merges included. The chain path, from the registers of the
# stage before, sets the cycle count.
set inside {}
set failures {}
foreach bank $banks {
    set macros [get_cells -quiet "g_bank\\\[$bank\\\].u_bank.*" -filter "ref_name =~ fake*"]
    set macro_data {}
    set macro_clocks {}
    foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend macro_clocks $pin
        } else {
            lappend macro_data $pin
        }
    }
    if {[llength $macros] != 2 || [llength $macro_clocks] != 2} {
        lappend failures "bank $bank: [llength $macros] macros and [llength $macro_clocks] macro clock pins, not 2 and 2"
        continue
    }

    set read_regs {}
    foreach path [find_timing_paths -path_delay max -from $macro_clocks -endpoint_path_count 1 -group_path_count 100000] {
        lappend read_regs [get_cells -of_objects [get_property $path endpoint]]
    }

    dict set inside $bank 2 [worst_path -to $macro_data]
    dict set inside $bank 3 [worst_path -from $macro_clocks]
    dict set inside $bank 4 [worst_path -to [dict get $result_regs $bank]]
    dict set chain $bank 2 [worst_path -from [dict get $input_flops $bank] -to $macro_data]
    dict set chain $bank 3 [dict get $inside $bank 3]
    dict set chain $bank 4 [expr {[llength $read_regs] ? [worst_path -from $read_regs -to [dict get $result_regs $bank]] : {}}]
}

# --------------------------------------------------------------------------
# Checks and read-to-use count
# --------------------------------------------------------------------------

proc stage_of {bank requester cycle} {
    if {$cycle in {0 6}} { return [dict get $::stage $requester $cycle] }
    if {$cycle in {1 5}} { return [dict get $::pair $bank $requester $cycle] }
    if {![dict exists $::inside $bank]} { return {} }
    return [dict get $::inside $bank $cycle]
}

proc chain_of {bank requester cycle} {
    if {$cycle in {2 3 4}} {
        if {![dict exists $::chain $bank]} { return {} }
        return [dict get $::chain $bank $cycle]
    }
    return [stage_of $bank $requester $cycle]
}

# Six register stages lie between a read's issue and its dependent
# bundle's issue: hub, bank input, macro, read, result and return.
set limit 6
set count {}
foreach bank $banks {
    foreach requester $requesters {
        set cycles 0
        for {set cycle 0} {$cycle <= 6} {incr cycle} {
            set where "bank $bank requester $requester"
            set kind [expr {$cycle <= 1 ? "request" : ($cycle >= 5 ? "return" : "bank")}]
            set worst [stage_of $bank $requester $cycle]
            set link [chain_of $bank $requester $cycle]
            if {![llength $worst] || ![llength $link]} {
                lappend failures "$where: no $kind path in cycle $cycle"
                continue
            }
            if {[lindex $worst 0] < 0} {
                lappend failures "$where: $kind slack [format %.1f [lindex $worst 0]] ps in cycle $cycle"
            }
            if {[lindex $link 3] <= 0} {
                lappend failures "$where: clock edges of cycle $cycle unread"
            } elseif {$cycle < 6} {
                set cycles [expr {$cycles + [lindex $link 3]}]
            } elseif {[lindex $link 3] != 1} {
                lappend failures "$where: cycle 6 is not one period"
            }
        }
        dict set count $bank $requester $cycles
    }
}
set counts [lsort -unique [concat {*}[lmap bank $banks {dict values [dict get $count $bank]}]]]
if {[llength $counts] != 1} {
    lappend failures "read-to-use counts differ between banks or requesters: $counts"
}
foreach bank $banks {
    foreach requester {0 1} {
        if {[dict get $count $bank $requester] > $limit} {
            lappend failures "bank $bank requester $requester: read-to-use [dict get $count $bank $requester] cycles, over $limit"
        }
    }
}

# --------------------------------------------------------------------------
# Distances
# --------------------------------------------------------------------------

set distance {}
set places [open $::env(CHECK_PLACES)]
gets $places
while {[gets $places line] >= 0} {
    lassign [split $line "\t"] bank requester request back
    dict set distance $bank $requester [list $request $back]
}
close $places

# The farthest bank is the one with the longest way out and back from
# either issue slot.
set farthest ""
set longest -1
foreach bank $banks {
    foreach requester {0 1} {
        if {![dict exists $distance $bank $requester]} {
            lappend failures "bank $bank: no placement"
            continue
        }
        lassign [dict get $distance $bank $requester] request back
        if {$request + $back > $longest} {
            set longest [expr {$request + $back}]
            set farthest $bank
        }
    }
}

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

proc slack_text {worst} {
    if {![llength $worst]} { return "none" }
    return [format %.1f [lindex $worst 0]]
}

say "Directory read of every bank and requester: setup slack (ps) of the worst"
say "path into each cycle's registers, SS, propagated clocks, extracted"
say "parasitics, 5% OCV and 25 ps uncertainty. Cycles 2 to 4 belong to the"
say "bank and repeat for each requester. Distances (um) are Manhattan, between"
say "register centroids: hub request register to bank input register, and bank"
say "result register to return register."
say ""
set rule "====  =========  ======  =======  ======  ======  ======  ======  ======  ======  ======  ======"
say $rule
say [format "%-4s  %-9s  %6s  %7s  %6s  %6s  %6s  %6s  %6s  %6s  %6s  %6s" \
    bank requester "out um" "back um" "c0" "c1" "c2" "c3" "c4" "c5" "c6" cycles]
say $rule
foreach bank $banks {
    foreach requester $requesters {
        lassign [expr {[dict exists $distance $bank $requester] ? [dict get $distance $bank $requester] : {- -}}] request back
        set cells {}
        for {set cycle 0} {$cycle <= 6} {incr cycle} {
            lappend cells [slack_text [stage_of $bank $requester $cycle]]
        }
        say [format "%-4s  %-9s  %6s  %7s  %6s  %6s  %6s  %6s  %6s  %6s  %6s  %6s" \
            $bank [dict get $requester_names $requester] $request $back {*}$cells [dict get $count $bank $requester]]
    }
}
say $rule

# Worst request and return of each bank, for the placement drawing
set summary [open $::env(CHECK_SLACKS) w]
puts $summary "bank\trequest_ps\treturn_ps\tinside_ps\tfarthest"
foreach bank $banks {
    set request [tcl::mathfunc::min {*}[lmap requester $requesters {
        expr {[llength [stage_of $bank $requester 1]] ? [lindex [stage_of $bank $requester 1] 0] : -1e9}}]]
    set back [tcl::mathfunc::min {*}[lmap requester $requesters {
        expr {[llength [stage_of $bank $requester 5]] ? [lindex [stage_of $bank $requester 5] 0] : -1e9}}]]
    set own [tcl::mathfunc::min {*}[lmap cycle {2 3 4} {
        expr {[llength [stage_of $bank 0 $cycle]] ? [lindex [stage_of $bank 0 $cycle] 0] : -1e9}}]]
    puts $summary [format "%s\t%.1f\t%.1f\t%.1f\t%d" $bank $request $back $own [expr {$bank eq $farthest}]]
}
close $summary

# --------------------------------------------------------------------------
# Farthest bank
# --------------------------------------------------------------------------

set stage_names {
    0 "issue -> hub request register"
    1 "arbiter and transit -> bank input register"
    2 "-> macro address, data and enable"
    3 "macro read -> read registers"
    4 "correction and merge -> result register"
    5 "transit and select -> return register"
    6 "return register -> dependent bundle"
}
if {$farthest ne ""} {
    say ""
    say "Farthest bank $farthest, worst requester at each cycle:"
    say ""
    set rule "=====  ==========================================  =========  ========  ============================================"
    say $rule
    say [format "%-5s  %-42s  %-9s  %8s  %s" cycle stage requester "slack ps" "start -> end"]
    say $rule
    for {set cycle 0} {$cycle <= 6} {incr cycle} {
        set worst {}
        set owner ""
        foreach requester $requesters {
            set candidate [stage_of $farthest $requester $cycle]
            if {[llength $candidate] && (![llength $worst] || [lindex $candidate 0] < [lindex $worst 0])} {
                set worst $candidate
                set owner [dict get $requester_names $requester]
            }
        }
        set ends [expr {[llength $worst] ? "[lindex $worst 1] -> [lindex $worst 2]" : ""}]
        say [format "%-5s  %-42s  %-9s  %8s  %s" $cycle [dict get $stage_names $cycle] $owner [slack_text $worst] $ends]
    }
    say $rule
    say ""
    say "A read issued by a slot in cycle 0 reaches its dependent bundle's issue in"
    say "[dict get $count $farthest 0] cycles at bank $farthest, counted from the clock edges of the chain"
    say "hub, bank input, macro, read registers, result and return; the count is"
    say "[join $counts {, }] for every bank and requester."
}

say ""
if {[llength $failures]} {
    foreach failure $failures { say "  $failure" }
    say "BANK TIMING FAIL: [llength $failures] misses"
    close $::report
    exit 1
}
say "BANK TIMING PASS: [llength $banks] banks, [llength $requesters] requesters, read-to-use $counts cycles, farthest bank $farthest meets every stage"
close $::report
