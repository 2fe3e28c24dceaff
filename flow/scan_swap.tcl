# --------------------------------------------------------------------------
# scan_swap.tcl   Scan twins for the flops, scan_en on the clock gates
# --------------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n> of the same threshold. The twin has two more
# pins, which odb's swapMaster refuses, so each flop is rebuilt in place.
# SE goes to scan_en at once and SI waits for the chains.

set block    [ord::get_db_block]
set scan_en  [$block findNet scan_en]
set swapped  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set region [$inst getRegion]
    set group  [$inst getGroup]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    if {$region ne "NULL"} { $region addInst $flop }
    if {$group ne "NULL"} { $group addInst $flop }
    $flop setOrient $orient
    $flop setOrigin {*}$origin
    $flop setPlacementStatus $status
    incr swapped
}

puts "scan_swap: $swapped flops replaced by their scan twins"

# --------------------------------------------------------------------------
# Clock gate test enables
# --------------------------------------------------------------------------

# Synthesis ties every gate's SE low. In shift each gate must be open, so
# SE moves to scan_en, and a tie cell left with no load goes.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set tie [$se getNet]
    if {$tie eq $scan_en} continue
    if {$tie ne "NULL"} {
        $se disconnect
        dict set ties [$tie getName] $tie
    }
    $se connect $scan_en
    incr gates
}
dict for {name tie} $ties {
    set left [$tie getITerms]
    if {[llength $left] == 1 && [llength [$tie getBTerms]] == 0 && [[lindex $left 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $left 0] getInst]
        odb::dbNet_destroy $tie
    }
}

puts "scan_swap: $gates clock gates enabled by scan_en"
