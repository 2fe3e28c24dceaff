# --------------------------------------------------------------------------
# pdn.tcl   Power grid: rails, M8 lines, M9 straps, macro stacks
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set width   $::env(STRAP_WIDTH)
set pitch   $::env(STRAP_PITCH)
set offset  $::env(STRAP_OFFSET)
set spacing [expr {$pitch / 2 - $width}]

# --------------------------------------------------------------------------
# Rails, M9 straps and macros
# --------------------------------------------------------------------------

# The rails reach the M9 straps through a stack of vias at each crossing,
# held to two cuts across so that M3 to M7 stay free for signals. The
# macros' M4 supply bars are reached the same way. Cuts stand 0.114 um
# apart, as the V8 pitch that pdngen picks by itself breaks the deck.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -max_rows 1 -cut_pitch 0.114

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen

# --------------------------------------------------------------------------
# M8 lines
# --------------------------------------------------------------------------

# pdngen joins no rail through a grid that holds horizontal M8 straps, as
# an M8 strap of one net would cut off every stack of the other net beneath
# it. So M8 is drawn here as lines over the supply shapes of its own net:
# over every M2 rail, and over every M4 supply bar of the macros, where no
# rail runs. Each line lies on the M8 landings of the stacks beneath it,
# which join it to the M9 straps, and carries current across between them.
# A shape with no stack gets no line, as the line would float.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set m2      [[ord::get_db_tech] findLayer M2]
set m8      [[ord::get_db_tech] findLayer M8]
set half    [expr {int($::env(M8_WIDTH) * $dbu / 2)}]

# M8 landings of the stacks by net and height, as x spans with the fill
# that pads them, and the vias from M4 to M8 and the fill of each stack
set landings {}
set stacks {}
set fills {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getWireShapeType] eq "DRCFILL"} {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    dict lappend fills "$net $x $y" [list [$box getTechLayer] [expr {[$box xMin] - $x}] [$box yMin] [expr {[$box xMax] - $x}] [$box yMax]]
                    if {[$box getTechLayer] eq $m8} { dict lappend landings "$net $y" [list [$box xMin] [$box xMax] {}] }
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set bottom [[$via getBottomLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$bottom in {M4 M5 M6 M7}} { dict lappend stacks "$net $x $y" $via }
            if {$bottom ne "M8"} continue
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $m8} {
                    dict lappend landings "$net $y" [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}] $x]
                }
            }
        }
    }
}

# A line reaches over every landing that it touches, because a landing that
# stands out past its end breaks the minimum step.
proc draw_line {net x0 x1 y} {
    upvar landings landings block block m8 m8 half half
    if {![dict exists $landings "$net $y"]} { return 0 }
    set landed 0
    foreach span [dict get $landings "$net $y"] {
        lassign $span left right
        if {$right > $x0 && $left < $x1} {
            set x0 [expr {min($x0, $left)}]
            set x1 [expr {max($x1, $right)}]
            set landed 1
        }
    }
    if {$landed} {
        set swire [lindex [[$block findNet $net] getSWires] 0]
        odb::dbSBox_create $swire $m8 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
    }
    return $landed
}

set rails 0
foreach net {VDD VSS} {
    foreach box [[lindex [[$block findNet $net] getSWires] 0] getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m2} continue
        incr rails [draw_line $net [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# The drop analysis draws a macro's current from the middle of each supply
# bar, and a bar of 96 nm loses 5 ohm a micron on the way to its stacks.
# So each bar of a line buffer, which draws 0.7 mA a bar, gets a copy of
# one of its stacks from M4 to M8 in its middle, or beside a stack that
# stands there, joined by its M8 line to the M9 straps. The other macros
# draw a fifth of that a bar and get none, as their stacks in the middle
# left the router with shorts on M6 over the bank array.
set middle_cells {fakeregfile_64x64}
proc add_middle {net x0 x1 y} {
    upvar landings landings stacks stacks fills fills block block dbu dbu
    set source {}
    set inside 0
    set taken {}
    foreach span [dict get $landings "$net $y"] {
        set x [lindex $span 2]
        if {$x eq "" || $x <= $x0 || $x >= $x1} continue
        lappend taken $x
        if {![dict exists $stacks "$net $x $y"] || [llength [dict get $stacks "$net $x $y"]] != 4} continue
        # The stack furthest from the bar's ends has the whole strap width
        set margin [expr {min($x - $x0, $x1 - $x)}]
        if {$margin > $inside} { set source $x; set inside $margin }
    }
    if {$source eq ""} { return 0 }

    # Where a stack already stands in the middle, the copy goes beside it
    set centre [expr {($x0 + $x1) / 2}]
    set middle {}
    foreach shift {0 -0.6 0.6} {
        set x [expr {$centre + int($shift * $dbu)}]
        set free 1
        foreach other $taken { if {abs($other - $x) < $dbu / 2} { set free 0 } }
        if {$free} { set middle $x; break }
    }
    if {$middle eq ""} { return 0 }
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach via [dict get $stacks "$net $source $y"] { odb::dbSBox_create $swire $via $middle $y STRIPE }
    if {[dict exists $fills "$net $source $y"]} {
        foreach fill [dict get $fills "$net $source $y"] {
            lassign $fill layer left bottom right top
            odb::dbSBox_create $swire $layer [expr {$middle + $left}] $bottom [expr {$middle + $right}] $top DRCFILL
        }
    }
    return 1
}

# Macros stand in R0 or MY only, so a pin box maps by the x mirror alone.
set bars 0
set middles 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set bbox [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { error "pdn: [$inst getName] stands in [$inst getOrient]" }
    foreach mterm [$master getMTerms] {
        set net [[$inst getITerm $mterm] getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                if {[$inst getOrient] eq "MY"} {
                    set x0 [expr {[$bbox xMax] - [$box xMax]}]
                    set x1 [expr {[$bbox xMax] - [$box xMin]}]
                } else {
                    set x0 [expr {[$bbox xMin] + [$box xMin]}]
                    set x1 [expr {[$bbox xMin] + [$box xMax]}]
                }
                set y [expr {[$bbox yMin] + ([$box yMin] + [$box yMax]) / 2}]
                if {![draw_line [$net getName] $x0 $x1 $y]} continue
                incr bars
                if {[$master getName] in $middle_cells} {
                    incr middles [add_middle [$net getName] $x0 $x1 $y]
                }
            }
        }
    }
}
puts "pdn: M8 lines over $rails rails and $bars macro bars, $middles stacks in the middle of a bar"

check_power_grid -net VDD
check_power_grid -net VSS
