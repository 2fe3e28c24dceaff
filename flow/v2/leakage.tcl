# --------------------------------------------------------------------------
# leakage.tcl   Threshold voltage swaps by slack on the routed database
# --------------------------------------------------------------------------

source flow/setup.tcl
source flow/timing_report.tcl
load_design $::env(ROUTE_DB) 1
set stem  $::env(LEAKAGE_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]
set start [clock seconds]

set swap_slack $::env(LEAKAGE_SLACK)
set floor      $::env(LEAKAGE_FLOOR)

proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set key {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend key [$wire getOpcode $index] [$wire getData $index]
    }
    return $key
}

# Placement and wiring before the swaps
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
}
set wires_before {}
foreach net [$block getNets] {
    dict set wires_before [$net getName] [wire_key $net]
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $stem/route.spef
read_parasitics $stem/route.spef
report_stage_timing $stem/before

# --------------------------------------------------------------------------
# Measures
# --------------------------------------------------------------------------

proc worst_slacks {} {
    list [worst_slack -max -corner ss] [worst_slack -max -corner ff] \
         [worst_slack -min -corner ss] [worst_slack -min -corner ff]
}

# Leakage at SS in watts: the whole design, then its sequential,
# combinational, clock and macro cells
proc leakage {} {
    set power [sta::design_power [sta::find_corner ss]]
    lmap index {2 6 10 14 18} { lindex $power $index }
}

# Standard cells and their SLVT share, taps and fill left out
proc census {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    list $cells $slvt
}

set slacks_before  [worst_slacks]
set leakage_before [leakage]
set census_before  [census]
report_power -corner ss > $stem/power_before.txt
puts "leakage: before [format {%.3f mW} [expr {1e3 * [lindex $leakage_before 0]}]],\
    setup ss [format %.1f [lindex $slacks_before 0]] ps, hold ff [format %.1f [lindex $slacks_before 3]] ps"

# Neither path may end worse than it was, nor worse than the floor.
set setup_target [expr {min([lindex $slacks_before 0], $floor)}]
set hold_target  [lindex $slacks_before 3]

# --------------------------------------------------------------------------
# Candidates
# --------------------------------------------------------------------------

# Only data-path logic is swapped. Registers, latches, clock gates, hold
# delay cells, tie cells, spares and every cell on the clock network keep
# their threshold.
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
        if {[get_property $pin is_clock]} { return 1 }
    }
    return 0
}

set candidates {}
set kept {}
set timed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|HB|TIE)} $name]} {
        dict incr kept "register, clock gate, delay or tie"
        continue
    }
    if {[$inst isDoNotTouch]} { dict incr kept "dont_touch"; continue }
    if {![dict exists $timed $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set timed $name [expr {$cell ne "" && ![get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
    }
    if {![dict get $timed $name]} {
        dict incr kept "sequential or without timing"
        continue
    }
    if {[on_clock $inst]} { dict incr kept "clock network"; continue }
    dict set candidates [$inst getName] [list $inst [sta::db_to_sta_inst $inst]]
}
puts "leakage: [dict size $candidates] candidates"

# --------------------------------------------------------------------------
# Master pairs
# --------------------------------------------------------------------------

# A pair is swapped only where the two masters have the same outline, pin
# shapes and metal obstructions, so that no wire needs to change, and the
# same timing arcs at every corner. Their implant layers differ by design.
# ASAP7's RVT XOR and XNOR cells carry other arcs at FF than at SS, and a
# swap to them would leave arcs untimed.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    set boxes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes [lsort $boxes]
    return $shapes
}

proc timing_arcs {name} {
    set arcs {}
    foreach cell [get_lib_cells -quiet */$name] {
        foreach arc [get_timing_edges -of_objects $cell] {
            lappend arcs [get_full_name $arc]
        }
    }
    lsort $arcs
}

set pairs {}
set refused {}
proc swap_target {from_name to_name} {
    global db pairs refused
    if {[dict exists $pairs $from_name]} { return [dict get $pairs $from_name] }
    set target ""
    set master [$db findMaster $to_name]
    if {$master eq "NULL"} {
        dict set refused $from_name [list $to_name "no such master"]
    } elseif {[lsearch -exact [lmap pattern $::env(LAYOUT_DONT_USE) { string match $pattern $to_name }] 1] >= 0} {
        dict set refused $from_name [list $to_name "not to be used"]
    } elseif {[master_shapes [$db findMaster $from_name]] ne [master_shapes $master]} {
        dict set refused $from_name [list $to_name "other outline or pins"]
    } elseif {[regsub -all $from_name [timing_arcs $from_name] {}] ne [regsub -all $to_name [timing_arcs $to_name] {}]} {
        dict set refused $from_name [list $to_name "other timing arcs"]
    } else {
        set target $master
    }
    dict set pairs $from_name $target
    return $target
}

# --------------------------------------------------------------------------
# Swap passes
# --------------------------------------------------------------------------

proc output_slack {sta_inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# The cell's delay is read from pin arrivals, since arc delays are slow to
# query one cell at a time.
proc cell_delay {sta_inst} {
    set input  0.0
    set output 0.0
    foreach pin [get_pins -of_objects $sta_inst] {
        set arrival [get_property $pin arrival_max]
        if {![string is double -strict $arrival]} continue
        switch [get_property $pin direction] {
            input  { set input  [expr {max($input, $arrival)}] }
            output { set output [expr {max($output, $arrival)}] }
        }
    }
    expr {max(0.0, $output - $input)}
}

# Swapped cells in the fan-in of failing paths, or loading a net in it.
# A slower side input slows the path through the output slew of a cell on
# it, so such a cause can lie some levels away from the path.
proc cells_beside_failing_paths {delay corner target swapped levels} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $target \
                      -group_path_count 50 -endpoint_path_count 1] {
        set pins [lmap point [get_property $path points] { get_property $point pin }]
        foreach inst [get_fanin -to $pins -only_cells -levels $levels] {
            if {[get_full_name $inst] eq ""} continue
            foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                foreach net [get_nets -quiet -of_objects $pin] {
                    foreach load [get_cells -quiet -of_objects $net] {
                        set name [get_full_name $load]
                        if {[dict exists $swapped $name]} { dict set found $name 1 }
                    }
                }
            }
            if {[dict exists $swapped [get_full_name $inst]]} { dict set found [get_full_name $inst] 1 }
        }
    }
    dict keys $found
}

proc swap_master {name master} {
    global candidates
    if {![[lindex [dict get $candidates $name] 0] swapMaster $master]} {
        error "leakage: $name could not take [$master getName]"
    }
}

# A cell is swapped where its worst slack exceeds LEAKAGE_SLACK by the
# delay that it gains. That gain is measured on the swapped cell, so every
# cell of enough slack is swapped first and those short of it go back.
# Swaps on paths that then miss the floor are taken back, largest gain
# first, half of them a round. Cells taken back can qualify again once
# the pass has settled, so the pass is repeated up to three times. Timing
# is queried in one sweep and the swaps follow in another, since a query
# after each swap would update the timing once a cell.
proc swap_pass {label from to} {
    global candidates swap_slack floor setup_target hold_target pass_counts
    set swapped {}
    set gains {}
    set tried 0
    for {set cycle 1} {$cycle <= 3} {incr cycle} {
        set settled [dict size $swapped]
        set trial {}
        dict for {name record} $candidates {
            lassign $record inst sta_inst
            set master [$inst getMaster]
            if {![string match *_$from [$master getName]]} continue
            set target [swap_target [$master getName] [regsub "_$from\$" [$master getName] "_$to"]]
            if {$target eq ""} continue
            set slack [output_slack $sta_inst]
            set gain  [expr {[dict exists $gains $name] ? [dict get $gains $name] : 0.0}]
            if {$slack <= $swap_slack + $gain} continue
            dict set trial $name [list $master $target [cell_delay $sta_inst] $slack]
        }
        if {[dict size $trial] == 0} break
        dict for {name record} $trial {
            swap_master $name [lindex $record 1]
        }
        incr tried [dict size $trial]

        set short {}
        dict for {name record} $trial {
            lassign $record master target delay slack
            set gain [expr {[cell_delay [lindex [dict get $candidates $name] 1]] - $delay}]
            dict set gains $name $gain
            if {$slack - $gain <= $swap_slack} {
                lappend short $name
            } else {
                dict set swapped $name [list $master $gain]
            }
        }
        foreach name $short {
            swap_master $name [lindex [dict get $trial $name] 0]
        }

        set reach 0
        for {set round 1} {$round <= 16} {incr round} {
            set failing {}
            dict for {name record} $swapped {
                set slack [output_slack [lindex [dict get $candidates $name] 1]]
                if {$slack < $floor} { lappend failing [list $name [lindex $record 1]] }
            }
            set setup [worst_slack -max -corner ss]
            set hold  [worst_slack -min -corner ff]
            puts [format "leakage: %s cycle %d round %d, %d swapped, %d below the floor, setup ss %.3f ps, hold ff %.3f ps" \
                $label $cycle $round [dict size $swapped] [llength $failing] $setup $hold]
            if {[llength $failing] == 0 && $setup >= $setup_target && $hold >= $hold_target} break

            # Past the floor check, what is left comes from loads and
            # slews that changed beside a path. The swaps in a widening
            # fan-in of the failing paths go back. Where none is found
            # there, half of the pass's swaps go back a round, largest
            # gain first.
            if {[llength $failing]} {
                set failing [lsort -real -decreasing -index 1 $failing]
                set count [expr {$round >= 8 ? [llength $failing] : ([llength $failing] + 1) / 2}]
                set names [lmap item [lrange $failing 0 [expr {$count - 1}]] { lindex $item 0 }]
            } else {
                set levels [expr {2 << $reach}]
                incr reach
                set names {}
                if {$setup < $setup_target} {
                    lappend names {*}[cells_beside_failing_paths max ss $setup_target $swapped $levels]
                }
                if {$hold < $hold_target} {
                    lappend names {*}[cells_beside_failing_paths min ff $hold_target $swapped $levels]
                }
                if {[llength $names] == 0 && $levels >= 32} {
                    set order [lsort -real -decreasing -index 1 [lmap {name record} $swapped { list $name [lindex $record 1] }]]
                    set names [lmap item [lrange $order 0 [expr {([llength $order] - 1) / 2}]] { lindex $item 0 }]
                }
                if {$round == 16} { set names [dict keys $swapped] }
            }
            foreach name [lsort -unique $names] {
                swap_master $name [lindex [dict get $swapped $name] 0]
                dict unset swapped $name
            }
        }
        if {[dict size $swapped] <= $settled} break
    }
    if {[worst_slack -max -corner ss] < $setup_target || [worst_slack -min -corner ff] < $hold_target} {
        error "leakage: $label missed its timing targets after every round"
    }
    dict set pass_counts $label [list $tried [dict size $swapped]]
}

set pass_counts {}
set original {}
dict for {name record} $candidates {
    dict set original $name [[lindex $record 0] getMaster]
}
set pass_start [clock seconds]
swap_pass "SLVT to LVT" SL L
swap_pass "LVT to RVT" L R
puts "leakage: swaps took [expr {[clock seconds] - $pass_start}] s"

# A weaker cell can drive a long wire past its slew limit, which timing
# alone misses (sign-off found 8 rebuffer outputs at up to 0.346 ns at SS
# on the first 2.0 build). Swaps whose output slew passes LEAKAGE_SLEW ps,
# the limit less the ECO rounds' margin, go back.
for {set round 1} {$round <= 3} {incr round} {
    set back {}
    dict for {name master} $original {
        set inst [lindex [dict get $candidates $name] 0]
        if {[$inst getMaster] eq $master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set slew [get_property [get_pins $name/[[$iterm getMTerm] getName]] slew_max]
            if {$slew > $::env(LEAKAGE_SLEW)} { lappend back $name }
        }
    }
    puts "leakage: slew round $round, [llength [lsort -unique $back]] swaps over $::env(LEAKAGE_SLEW) ps go back"
    if {![llength $back]} break
    foreach name [lsort -unique $back] {
        swap_master $name [dict get $original $name]
    }
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]
        || [dict get $placed_before $name] ne [list [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $placed_before]} {
    error "leakage: [llength $moved] instances moved or changed, first [lrange $moved 0 4]"
}

set rewired {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_key $net]} {
        lappend rewired $name
    }
}
if {[llength $rewired] || [llength [$block getNets]] != [dict size $wires_before]} {
    error "leakage: [llength $rewired] nets have other wires, first [lrange $rewired 0 4]"
}

# --------------------------------------------------------------------------
# Timing on new extraction
# --------------------------------------------------------------------------

# The wires are extracted again and the targets checked once more. The
# final stage extracts after fill, which read 0.1 to 0.6 ps less setup
# slack at SS and 0.04 ps less hold slack at FF on the 2.0 layout.
extract_parasitics -for_timing
write_spef $stem/leakage.spef
read_parasitics $stem/leakage.spef
report_stage_timing $stem/timing
set slacks_after  [worst_slacks]
set leakage_after [leakage]
set census_after  [census]
report_power -corner ss > $stem/power_after.txt
if {[lindex $slacks_after 0] < $setup_target || [lindex $slacks_after 3] < $hold_target} {
    error "leakage: setup ss [lindex $slacks_after 0] ps or hold ff [lindex $slacks_after 3] ps misses its target"
}

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

set changes {}
set out [open $stem/swaps.tsv w]
puts $out "# written by flow/v2/leakage.tcl"
puts $out "instance\tfrom\tto"
dict for {name master} $original {
    set now [[lindex [dict get $candidates $name] 0] getMaster]
    if {$now eq $master} continue
    puts $out "$name\t[$master getName]\t[$now getName]"
    dict incr changes "[regsub {.*_} [$master getName] {}] [regsub {.*_} [$now getName] {}]"
}
close $out

proc milliwatts {watts} { format %.3f [expr {1e3 * $watts}] }
proc share {counts} { format %.1f [expr {100.0 * [lindex $counts 1] / [lindex $counts 0]}] }

set out [open $stem/leakage.txt w]
puts $out "# written by flow/v2/leakage.tcl from $::env(ROUTE_DB)"
puts $out "# LEAKAGE_SLACK $swap_slack ps, LEAKAGE_FLOOR $floor ps"
puts $out ""
puts $out [format "%-28s %12s %12s" "" "before" "after"]
foreach label {"leakage at SS, mW" "  sequential" "  combinational" "  clock" "  macros"} before $leakage_before after $leakage_after {
    puts $out [format "%-28s %12s %12s" $label [milliwatts $before] [milliwatts $after]]
}
puts $out [format "%-28s %12s %12s" "standard cells" [lindex $census_before 0] [lindex $census_after 0]]
puts $out [format "%-28s %12s %12s" "SLVT cells" [lindex $census_before 1] [lindex $census_after 1]]
puts $out [format "%-28s %12s %12s" "SLVT share, %" [share $census_before] [share $census_after]]
foreach label {"setup WNS SS, ps" "setup WNS FF, ps" "hold WNS SS, ps" "hold WNS FF, ps"} before $slacks_before after $slacks_after {
    puts $out [format "%-28s %12.1f %12.1f" $label $before $after]
}
puts $out ""
puts $out [format "%-14s %8s %8s" "pass" "tried" "kept"]
dict for {label counts} $pass_counts {
    puts $out [format "%-14s %8d %8d" $label {*}$counts]
}
puts $out ""
puts $out [format "%-14s %8s" "flavour change" "cells"]
foreach key [lsort [dict keys $changes]] {
    puts $out [format "%-14s %8d" [string map {" " " to "} $key] [dict get $changes $key]]
}
puts $out ""
puts $out [format "%-36s %8s" "cells left as they are" "cells"]
dict for {reason count} $kept { puts $out [format "%-36s %8d" $reason $count] }
puts $out ""
puts $out [format "%-24s %-24s %s" "refused swap from" "to" "reason"]
dict for {name record} $refused {
    puts $out [format "%-24s %-24s %s" $name {*}$record]
}
puts $out ""
puts $out "[dict size $placed_before] instances, none moved; [dict size $wires_before] nets, wires unchanged"
puts $out "run time [expr {[clock seconds] - $start}] s"
close $out

save_stage $stem/eco
