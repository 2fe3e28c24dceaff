# --------------------------------------------------------------------------
# scan_stitch.tcl   Connect the scan chains in the order given
# --------------------------------------------------------------------------

# scan_in[i] feeds the first flop's SI, each QN feeds the next SI, and the
# last QN drives scan_out[i]. The cells that tied scan_out low are removed.
# Run again on stitched chains, it moves every SI to its new neighbour and
# removes the buffers that only fed the old ones.

set block [ord::get_db_block]

set chains {}
set rows [open $::env(SCAN_ORDER)]
gets $rows
while {[gets $rows line] >= 0} {
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
}
close $rows

# The net that reaches the first SI: the port's own, or the output of the
# port's buffers once they stand.
proc chain_head {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[regexp {^BUF} $master]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} { return $net }
        set net $next
    }
}

proc is_spare {inst} {
    regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]
}

# A cell whose outputs reach nothing is removed, and so in turn is the cell
# that fed it, back to the tie cell.
proc remove_unused {inst} {
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net $inputs {
        set left [$net getITerms]
        if {[llength $left] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $left 0] isOutputSignal]
            && [is_spare [[lindex $left 0] getInst]]} {
            remove_unused [[lindex $left 0] getInst]
        }
    }
}

set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set stitched 0
set old {}
dict for {chain names} $chains {
    set from [chain_head "scan_in\[$chain\]"]
    foreach name $names {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} { error "scan_stitch: no flop $name" }
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            dict set old [[$si getNet] getName] 1
            $si disconnect
        }
        $si connect $from
        set from [[$flop findITerm QN] getNet]
        incr stitched
    }

    # scan_out[i] leaves its tie net for a buffer of its own on the last
    # flop's output, because that net also feeds logic. Stitched again, the
    # buffer moves to the new last flop.
    set bterm  [$block findBTerm "scan_out\[$chain\]"]
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer ne "NULL"} {
        $buffer setDoNotTouch 0
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $from
        $buffer setDoNotTouch 1
        continue
    }
    set tie [$bterm getNet]
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    set output [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $output
    $bterm disconnect
    $bterm connect $output
    set last [$block findInst [lindex $names end]]
    $buffer setLocation {*}[$last getOrigin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set left [$tie getITerms]
    if {[llength $left] == 1 && [[lindex $left 0] isOutputSignal] && [is_spare [[lindex $left 0] getInst]]} {
        remove_unused [[lindex $left 0] getInst]
    } elseif {[llength $left] == 0 && [llength [$tie getBTerms]] == 0} {
        odb::dbNet_destroy $tie
    }
}

# Buffers left without a load on the old shift nets
set removed 0
foreach name [dict keys $old] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set left [$net getITerms]
    if {[llength $left] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $left 0] isOutputSignal]
        && [is_spare [[lindex $left 0] getInst]]} {
        remove_unused [[lindex $left 0] getInst]
        incr removed
    }
}
if {$removed} { puts "scan_stitch: $removed unused buffers on old shift nets removed" }

puts "scan_stitch: $stitched flops in [dict size $chains] chains"
