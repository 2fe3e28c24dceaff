# --------------------------------------------------------------------------
# spares.tcl   Spare cell clusters, after global placement
# --------------------------------------------------------------------------

# Creates the cells that flow/v2/spare_plan.py lists (SPARE_PLAN), each
# cluster's cells side by side around its centre, for detailed placement
# to legalize. Every input is tied low through the cluster's tie cells, a
# tie cell driving at most SPARE_TIE_FANOUT pins, and every output is left
# open. Spare gates, tie cells and tie nets are held from sizing and
# removal (dont_touch). Spare scan flops hang on the clock net from the
# start and are not held, so that the tree builder takes them as sinks of
# their nearest leaf; their D, SI and SE are tied.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set db     [ord::get_db]
set clock  [$block findNet clk]
if {$clock eq "NULL"} { error "spares: no net clk" }

set clusters {}
set rows [open $::env(SPARE_PLAN)]
while {[gets $rows line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line \t] name master cluster x y
    dict lappend clusters $cluster [list $name $master $x $y]
}
close $rows

set made 0
set flops 0
dict for {cluster cells} $clusters {
    set ties {}
    set pins {}
    set held {}
    set index 0
    foreach cell $cells {
        lassign $cell name master x y
        set mref [$db findMaster $master]
        if {$mref eq "NULL"} { error "spares: no master $master" }
        set inst [odb::dbInst_create $block $mref $name]
        # Eight cells to a row, rows stacked around the centre
        set column [expr {$index % 8}]
        set row    [expr {$index / 8}]
        $inst setLocation [expr {round(($x + ($column - 4) * 0.6) * $dbu)}] [expr {round(($y + ($row - 2) * 0.27) * $dbu)}]
        $inst setPlacementStatus PLACED
        incr index
        incr made
        if {[string match TIE* $master]} {
            lappend ties $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "CLK"} {
                $iterm connect $clock
            } else {
                lappend pins $iterm
            }
        }
        if {[string match SDF* $master]} {
            incr flops
        } else {
            lappend held $inst
        }
    }
    set fanout $::env(SPARE_TIE_FANOUT)
    if {[llength $pins] > [llength $ties] * $fanout} {
        error "spares: $cluster has [llength $pins] inputs for [llength $ties] tie cells"
    }
    set count 0
    set nets {}
    foreach tie $ties {
        set net [odb::dbNet_create $block [$tie getName]_lo]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $pins [expr {$count * $fanout}] [expr {($count + 1) * $fanout - 1}]] {
            $iterm connect $net
        }
        lappend held $tie
        lappend nets $net
        incr count
    }
    # Held only once connected: a held cell's pins can't be connected.
    foreach inst $held { $inst setDoNotTouch 1 }
    foreach net $nets { $net setDoNotTouch 1 }
}
puts "spares: $made cells in [dict size $clusters] clusters, $flops scan flops on clk"
