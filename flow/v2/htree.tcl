# --------------------------------------------------------------------------
# htree.tcl   Release 2.0: clock trunk and H-tree from the hub
# --------------------------------------------------------------------------

# The clock runs from the clk port down the stripe to the hub at the
# centre of the bank array. Five arms leave the hub, for the two bank
# columns, the stripe and the two bands, and every tap sits six buffers
# below the port. The north arm runs back up beside the trunk, so that the
# north band is not clocked two levels early.

# --------------------------------------------------------------------------
# Plan of the tree
# --------------------------------------------------------------------------

proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# Column centres of a box cut into equal columns at most width wide
proc box_columns {box width} {
    lassign $box x0 y0 x1 y1
    set count [expr {int(ceil(($x1 - $x0) / $width))}]
    set step  [expr {($x1 - $x0) / $count}]
    set columns {}
    for {set index 0} {$index < $count} {incr index} {
        lappend columns [expr {$x0 + ($index + 0.5) * $step}]
    }
    return $columns
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Nodes as {name parent x y}, parents first, in microns. A node without
# children is a tap. The hub sits midway between the bank channels.
proc htree_nodes {regions port width} {
    set boxes {}
    foreach region $regions {
        lassign $region name units box
        dict set boxes $name $box
    }
    set centres [lmap name [dict keys $boxes bank*] { box_centre [dict get $boxes $name] }]
    set cx [mean [lmap centre $centres { lindex $centre 0 }]]
    set cy [mean [lmap centre $centres { lindex $centre 1 }]]
    lassign $port px py

    set nodes [list [list root {} $px [expr {$py - 3.0}]] [list hub root $cx $cy]]

    # Bank columns: column, column pair, bank channel
    set west {}
    set east {}
    foreach name [lsort -dictionary [dict keys $boxes bank*]] {
        lassign [box_centre [dict get $boxes $name]] x y
        if {$x < $cx} { lappend west [list $name $x $y] } else { lappend east [list $name $x $y] }
    }
    set rows [lmap bank [lsort -real -index 2 $west] { lindex $bank 2 }]
    set pairs [list [mean [lrange $rows 0 1]] [mean [lrange $rows 2 3]]]
    foreach side {west east} step {-2.0 2.0} {
        set banks [lsort -real -index 2 [set $side]]
        set x [lindex $banks 0 1]
        lappend nodes [list arm_$side hub [expr {$cx + $step}] $cy] [list column_$side arm_$side $x $cy]
        foreach pair {0 1} {
            lappend nodes [list pair_${side}_$pair column_$side $x [lindex $pairs $pair]]
            foreach bank [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
                lassign $bank name bx by
                lappend nodes [list $name pair_${side}_$pair $bx $by]
            }
        }
    }

    # Stripe: tiles of bank rows and columns no wider than a tap's reach
    set box [dict get $boxes stripe]
    lassign [box_centre $box] sx
    set columns [box_columns $box $width]
    lappend nodes [list arm_stripe hub $cx [expr {$cy - 2.0}]]
    foreach pair {0 1} {
        set y [lindex $pairs $pair]
        lappend nodes [list stripe_$pair arm_stripe $sx $y]
        set column 0
        foreach x $columns {
            lappend nodes [list stripe_${pair}_$column stripe_$pair $x $y]
            foreach row [lrange $rows [expr {2 * $pair}] [expr {2 * $pair + 1}]] index {0 1} {
                lappend nodes [list stripe_${pair}_${column}_$index stripe_${pair}_$column $x $row]
            }
            incr column
        }
    }

    # Bands: one row of columns, in neighbouring pairs
    foreach band {north south} step {2.0 -2.0} {
        set box [dict get $boxes $band]
        lassign [box_centre $box] bx by
        set columns [box_columns $box $width]
        lappend nodes [list arm_$band hub $cx [expr {$cy + 2 * $step}]] [list ${band}_band arm_$band $cx $by]
        for {set pair 0} {2 * $pair < [llength $columns]} {incr pair} {
            set xs [lrange $columns [expr {2 * $pair}] [expr {2 * $pair + 1}]]
            lappend nodes [list ${band}_$pair ${band}_band [mean $xs] $by]
            foreach x $xs index {0 1} {
                if {$x ne ""} { lappend nodes [list ${band}_${pair}_$index ${band}_$pair $x $by] }
            }
        }
    }
    return $nodes
}

# --------------------------------------------------------------------------
# Trunk, H-tree and leaf trees
# --------------------------------------------------------------------------

proc gated_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} { lappend nets $gated }
        }
    }
    return $nets
}

# The stripe and the bands are cut into columns at most width microns
# wide, so that their taps span about as much as a bank channel's.
proc build_htree {plan_file clock buffer width cts_args} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    source $plan_file

    set port [$block findBTerm $clock]
    set source [$port getNet]
    set box [$port getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set sinks {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }

    # Buffers of the tree
    set nodes [htree_nodes $regions $point $width]
    set parents [lsort -unique [lmap node $nodes { lindex $node 1 }]]
    set taps {}
    foreach node $nodes {
        lassign $node name parent x y
        set inst [odb::dbInst_create $block $master htree_$name]
        set net  [odb::dbNet_create $block clknet_htree_$name]
        $net setSigType CLOCK
        if {$parent eq ""} {
            [$inst findITerm A] connect $source
        } else {
            [$inst findITerm A] connect $output($parent)
        }
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set output($name) $net
        if {$name ni $parents} { lappend taps [list $net [expr {$x * $dbu}] [expr {$y * $dbu}]] }
    }
    puts "htree: [llength $nodes] buffers, [llength $taps] taps"

    # Sinks to the nearest tap
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set best ""
        set distance 1e30
        foreach tap $taps {
            lassign $tap net tx ty
            set reach [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$reach < $distance} {
                set distance $reach
                set best $net
            }
        }
        $iterm disconnect
        $iterm connect $best
        dict incr loads [$best getName]
    }
    dict for {name count} $loads { puts "htree: $name $count sinks" }

    # The buffers went in at the branch points and overlap the rows.
    detailed_placement

    # Every gated net is listed, since a net behind a clock gate gets a
    # leaf tree only if named. The other clocks are listed by their ports.
    set roots [lmap tap $taps { lindex $tap 0 }]
    foreach tap $roots { lappend roots {*}[gated_nets $tap] }
    foreach other [get_clocks *] {
        set name [get_full_name [lindex [get_property $other sources] 0]]
        if {$name eq $clock} continue
        set net [[$block findBTerm $name] getNet]
        lappend roots $net {*}[gated_nets $net]
    }
    clock_tree_synthesis -clk_nets [join [lmap net $roots { $net getName }] " "] {*}$cts_args
}
