# --------------------------------------------------------------------------
# lockup.tcl   Lock-up latches on scan steps between clock leaves
# --------------------------------------------------------------------------

# A latch that is open while the launching flop's leaf is low holds each
# shift bit for half a cycle, so a step between two leaves meets hold
# whatever their skew. Only steps below the margin at FF get one, because
# the latch takes about four times the area of a delay cell.

# DLLx* stand in the dont-use lists. odb creates the latches all the same,
# and repair then has no other size or threshold to turn them into, so they
# are left without dont_touch.

proc insert_lockups {chains_file margin} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    if {$master eq "NULL"} { error "lockup: no DLLx1_ASAP7_75t_L in the libraries" }

    # Chains
    set chains {}
    set rows [open $chains_file]
    gets $rows
    while {[gets $rows line] >= 0} {
        lassign [split $line "\t"] chain position name
        dict lappend chains $chain $name
    }
    close $rows

    # Steps between leaves
    set steps 0
    set between {}
    dict for {chain names} $chains {
        foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
            incr steps
            set launch  [$block findInst $from]
            set capture [$block findInst $to]
            if {$launch eq "NULL" || $capture eq "NULL"} { error "lockup: no flop $from or $to" }
            set leaf [[$launch findITerm CLK] getNet]
            if {$leaf ne [[$capture findITerm CLK] getNet]} {
                lappend between [list $launch $capture $leaf]
            }
        }
    }

    # Hold at FF on the capturing SI pins
    estimate_parasitics -placement
    set pins {}
    set step_of {}
    foreach step $between {
        set pin [get_pins [[lindex $step 1] getName]/SI]
        lappend pins $pin
        dict set step_of [get_full_name $pin] $step
    }
    set short {}
    if {[llength $pins]} {
        foreach path [find_timing_paths -to $pins -path_delay min -scenes ff -slack_max $margin \
                          -group_path_count [llength $pins] -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            if {[dict exists $step_of $name]} { dict set short $name [dict get $step_of $name] }
        }
    }

    # Latches
    set index 0
    dict for {name step} $short {
        lassign $step launch capture leaf
        set si   [$capture findITerm SI]
        set feed [$si getNet]
        if {$feed eq "NULL"} { error "lockup: [$capture getName]/SI is not connected" }

        # The latch takes the net that reaches SI now, which is the QN net
        # unless repair buffered the step, and sits beside that net's driver
        # so that Q drives the long part of the wire.
        set driver $launch
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }

        set latch  [odb::dbInst_create $block $master lockup_$index]
        set output [odb::dbNet_create $block lockup_net_$index]
        [$latch findITerm CLK] connect $leaf
        [$latch findITerm D] connect $feed
        $si disconnect
        $si connect $output
        [$latch findITerm Q] connect $output
        $latch setLocation {*}[$driver getOrigin]
        $latch setPlacementStatus PLACED
        incr index
    }

    puts "lockup: $steps scan steps, [llength $between] between clock leaves, $index latches inserted (hold below $margin ps at ff)"
    return $index
}
