# --------------------------------------------------------------------------
# scan_dump.tcl   Scan flops with place, clock domain and crossing flag
# --------------------------------------------------------------------------

# One row a scan flop: name, x and y of its centre, the clock port that
# reaches it, whether its D cone holds a flop of the other domain (a
# synchronizer's first stage or held crossing data), and the single flop
# that its output feeds, if any. Rows for the scan ports follow.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a net, through buffers, inverters and clock gates.
proc clock_root {net} {
    global clock_cache
    set key [$net getName]
    if {[info exists clock_cache($key)]} { return $clock_cache($key) }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq ""} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_cache($key) $root
    return $root
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Flops in the fan-in of a net within a few levels of logic.
proc cone_flops {net depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} { return [list $inst] }
    if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_flops [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend flops $inst }
}
foreach inst $flops {
    set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
}

set out [open $::env(PLACE_DIR)/flops.tsv w]
puts $out "kind\tname\tx\ty\tdomain\tcrossing\tnext"
foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    set crossing 0
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        foreach source [cone_flops $data 3] {
            if {$domain($source) ne $domain($inst)} { set crossing 1 }
        }
    }

    set next "-"
    set loads {}
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
    }
    if {[llength $loads] == 1 && [is_scan_flop [[lindex $loads 0] getInst]]} {
        set next [[[lindex $loads 0] getInst] getName]
    }
    puts $out "flop\t[$inst getName]\t[format %.3f $x]\t[format %.3f $y]\t$domain($inst)\t$crossing\t$next"
}

foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out "port\t[$bterm getName]\t[format %.3f $x]\t[format %.3f $y]\t-\t0\t-"
}
close $out
puts "scan_dump: [llength $flops] scan flops"
