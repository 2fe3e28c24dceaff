# --------------------------------------------------------------------------
# macro_taps.tcl   Early clock taps for the SRAM macros
# --------------------------------------------------------------------------

# The macros need 50 ps of hold at every corner, so their clock pins are
# tapped off the register tree about MACRO_LEAD ahead of the registers that
# drive their inputs. They leave the clock nets before the tree is built,
# since the tree builder would balance them with the registers, and join
# the tree net nearby whose arrival comes closest to that lead.

proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc detach_macro_clocks {} {
    set detached {}
    foreach iterm [macro_clock_pins] {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    puts "macro_taps: [llength $detached] macro clock pins detached"
    return $detached
}

proc late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(\w+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} { return $late }
    return ""
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tree nets below a clock net: the outputs of the buffers and inverters
# that the tree builder put in, with their drivers' places and arrivals.
proc tree_nets {root corner} {
    set nets {}
    set todo [list $root]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set arrival [late_arrival [get_pins [$inst getName]/[[$out getMTerm] getName]] $corner]
                    if {$arrival ne ""} {
                        lappend nets [list [$out getNet] {*}[iterm_point $out] $arrival]
                        lappend todo [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Clock pins of the registers that drive a macro's inputs, through at most
# two levels of logic.
proc launch_clock_pins {inst} {
    set pins {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![regexp {clk} [[$iterm getMTerm] getName]]} {
            lappend nets [$iterm getNet]
        }
    }
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set clock [$driver findITerm CLK]
                if {$clock ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
                    dict set pins [$driver getName]/CLK 1
                } elseif {$level < 2 && ![[$driver getMaster] isBlock]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [dict keys $pins]
}

proc attach_macro_clocks {detached lead reach} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set corner [lindex [lmap scene [sta::scenes] { $scene name }] 0]
    set trees  {}
    foreach pair $detached {
        lassign $pair iterm root
        if {![dict exists $trees [$root getName]]} {
            dict set trees [$root getName] [tree_nets $root $corner]
        }
        set nets [dict get $trees [$root getName]]
        lassign [iterm_point $iterm] x y

        set arrivals {}
        foreach name [launch_clock_pins [$iterm getInst]] {
            set arrival [late_arrival [get_pins $name] $corner]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        set near {}
        foreach entry $nets {
            lassign $entry net nx ny arrival
            if {abs($nx - $x) + abs($ny - $y) <= $reach * $dbu} { lappend near $entry }
        }
        if {![llength $near]} {
            # Nothing within reach: the dozen nearest tree nets.
            set ranked [lsort -integer -index 0 [lmap entry $nets {
                list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] $entry
            }]]
            set near [lmap pair [lrange $ranked 0 11] { lindex $pair 1 }]
        }
        if {[llength $arrivals]} {
            set leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        } else {
            set leaf [tcl::mathfunc::max {*}[lmap entry $near { lindex $entry 3 }]]
        }
        set target [expr {$leaf - $lead}]

        set best [lindex [lsort -real -index 0 [lmap entry $near {
            list [expr {abs([lindex $entry 3] - $target)}] {*}$entry
        }]] 0]
        lassign $best gap net nx ny arrival
        $iterm connect $net
        puts [format "macro_taps: %-48s registers %6.1f ps (%d), tap %6.1f ps on %s" \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $leaf [llength $arrivals] $arrival [$net getName]]
    }
}
