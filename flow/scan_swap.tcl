# --------------------------------------------------------------------------
# scan_swap.tcl   Replace every plain flop by its scan twin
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
