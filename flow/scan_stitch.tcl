# --------------------------------------------------------------------------
# scan_stitch.tcl   Connect the scan chains in the order given
# --------------------------------------------------------------------------

# scan_in[i] feeds the first flop's SI, each QN feeds the next SI, and the
# last QN drives scan_out[i]. The cells that tied scan_out low are removed.

set block [ord::get_db_block]

set chains {}
set rows [open $::env(SCAN_ORDER)]
gets $rows
while {[gets $rows line] >= 0} {
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
}
close $rows

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    return [$bterm getNet]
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
        if {[llength $left] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $left 0] isOutputSignal]} {
            remove_unused [[lindex $left 0] getInst]
        }
    }
}

set stitched 0
dict for {chain names} $chains {
    set from [port_net "scan_in\[$chain\]"]
    foreach name $names {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} { error "scan_stitch: no flop $name" }
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { error "scan_stitch: $name is already stitched" }
        $si connect $from
        set from [[$flop findITerm QN] getNet]
        incr stitched
    }

    # Move scan_out[i] from its tie net to the last flop's output.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie [$bterm getNet]
    $bterm disconnect
    $bterm connect $from
    set left [$tie getITerms]
    if {[llength $left] == 1 && [[lindex $left 0] isOutputSignal]} {
        remove_unused [[lindex $left 0] getInst]
    } elseif {[llength $left] == 0} {
        odb::dbNet_destroy $tie
    }
}

puts "scan_stitch: $stitched flops in [dict size $chains] chains"
