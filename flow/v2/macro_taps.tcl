# --------------------------------------------------------------------------
# macro_taps.tcl   Release 2.0: early clock taps for the SRAM macros
# --------------------------------------------------------------------------

# As flow/macro_taps.tcl, but the lead is taken at the corner MACRO_CORNER
# (release 2.0: FF, where the macros' hold binds) rather than at the first
# corner loaded (SS).

# The macros need 50 ps of hold at every corner, so their clock pins are
# tapped off the register tree about MACRO_LEAD ahead of the registers that
# drive their inputs. They leave the clock nets before the tree is built,
# since the tree builder would balance them with the registers, and join
# the tree net nearby whose arrival comes closest to that lead, each
# through a buffer of its own.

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

# Each macro gets a clock buffer of its own beside its tap, so that the
# macro's 25 fF pins and their wire load neither the tap net nor the
# registers on it. The tap is chosen for the buffer's input, one buffer
# delay ahead of the macro's target.
proc attach_macro_clocks {detached lead reach buffer delay} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set corner $::env(MACRO_CORNER)
    set trees  {}
    set macros {}
    foreach pair $detached {
        lassign $pair iterm root
        dict lappend macros [[$iterm getInst] getName] $pair
    }

    set count 0
    dict for {name pairs} $macros {
        lassign [lindex $pairs 0] iterm root
        if {![dict exists $trees [$root getName]]} {
            dict set trees [$root getName] [tree_nets $root $corner]
        }
        set nets [dict get $trees [$root getName]]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        set arrivals {}
        foreach pin [launch_clock_pins [$iterm getInst]] {
            set arrival [late_arrival [get_pins $pin] $corner]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        if {[llength $arrivals]} {
            set leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        } else {
            set leaf [tcl::mathfunc::max {*}[lmap entry $nets { lindex $entry 3 }]]
        }
        set target [expr {$leaf - $lead - $delay}]

        # The tree's levels leave few arrivals near the target, so the reach
        # doubles, up to eight times its setting, until a net within 10 ps
        # of the target is in it.
        set near {}
        for {set span $reach} {$span <= 8 * $reach} {set span [expr {2 * $span}]} {
            set near {}
            foreach entry $nets {
                lassign $entry net nx ny arrival
                if {abs($nx - $x) + abs($ny - $y) <= $span * $dbu} { lappend near $entry }
            }
            if {[llength $near] && [tcl::mathfunc::min {*}[lmap entry $near { expr {abs([lindex $entry 3] - $target)} }]] <= 10} {
                break
            }
        }
        if {![llength $near]} {
            error "macro_taps: no tree net within [expr {8 * $reach}] um of $name"
        }

        set best [lindex [lsort -real -index 0 [lmap entry $near {
            list [expr {abs([lindex $entry 3] - $target)}] {*}$entry
        }]] 0]
        lassign $best gap net nx ny arrival

        # Buffer a third of the way from the tap's driver to the pin
        set driver [odb::dbInst_create $block $master clkbuf_macro_$count]
        set output [odb::dbNet_create $block clknet_macro_$count]
        $output setSigType CLOCK
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $output
        foreach pair $pairs {
            [lindex $pair 0] connect $output
        }
        $driver setLocation [expr {$nx + ($x - $nx) / 3}] [expr {$ny + ($y - $ny) / 3}]
        $driver setPlacementStatus PLACED
        incr count

        puts [format "macro_taps: %-40s registers %6.1f ps (%d), tap %6.1f ps on %s" \
            [string map {\\ {}} $name] $leaf [llength $arrivals] $arrival [$net getName]]
    }
}
