# --------------------------------------------------------------------------
# eco_apply.tcl   Changed fan-in cones copied into the routed database
# --------------------------------------------------------------------------

# Sourced by eco.tcl as its edits. ECO_CONES names the edits that
# flow/eco_cones.py wrote: new gates and registers, the inputs that they
# drive, and registers that move to another clock leaf. Gates that drive
# nothing afterwards are swept, and the new cells start at the centre of
# the cells that they connect to.

set block    [ord::get_db_block]
set eco_db   [ord::get_db]
set eco_new  {}
set eco_cut  {}
set eco_ties 0


# --------------------------------------------------------------------------
# Lookups
# --------------------------------------------------------------------------

# Database names escape the brackets of bus bits.
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "eco_apply: no instance $name" }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_apply: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco1_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# An input port reaches the logic through the layout's port and hold
# buffers. New gates read the port where the last buffer of that chain
# delivers it, as the gates that they replace did, so that the chain keeps
# a load and stays as it was.
proc eco_port_net {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return $net }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $net }
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
        }
        if {$next eq "NULL"} { return $net }
        set net $next
    }
}

proc eco_net {ref} {
    if {[regexp {^net:(.+)$} $ref -> name]} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
        return $net
    }
    if {[regexp {^q:(.+):([^:]+)$} $ref -> name pin]} {
        return [eco_pin_net [eco_inst $name] $pin]
    }
    if {[regexp {^port:(.+)$} $ref -> name]} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} { error "eco_apply: no port $name" }
        return [eco_port_net [$bterm getNet]]
    }
    if {[regexp {^tie:([01])$} $ref -> value]} {
        set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set name "eco1_tie$::eco_ties"
        incr ::eco_ties
        set tie [odb::dbInst_create $::block [$::eco_db findMaster $master] $name]
        set net [odb::dbNet_create $::block "${name}_net"]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
        lappend ::eco_new $tie
        return $net
    }
    error "eco_apply: reference $ref"
}

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

# A new register is the scan twin of the synthesized flop, clocked from
# the leaf of NEAR, enabled from NEAR's branch of the scan_en tree, and
# stitched into NEAR's chain right after it, so that chain grows by one.
proc eco_flop {name master near} {
    regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt
    set flop [odb::dbInst_create $::block [$::eco_db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    set near [eco_inst $near]
    [$flop findITerm CLK] connect [[$near findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$near findITerm SE] getNet]

    set from [eco_pin_net $near QN]
    set next {}
    foreach iterm [$from getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
    }
    if {[llength $next] != 1} { error "eco_apply: [$near getName] feeds [llength $next] scan inputs" }
    set next [lindex $next 0]
    $next disconnect
    [$flop findITerm SI] connect $from
    $next connect [eco_pin_net $flop QN]
    puts "eco_apply: $name stitched between [$near getName] and [[$next getInst] getName]"

    $flop setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
    $flop setPlacementStatus PLACED
    lappend ::eco_new $flop
}

proc eco_cell {name master pins} {
    set cell [odb::dbInst_create $::block [$::eco_db findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco_apply: no master $master" }
    foreach {pin ref} $pins {
        [$cell findITerm $pin] connect [eco_net $ref]
    }
    lappend ::eco_new $cell
}

proc eco_drive {name pin ref} {
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $ref]
    if {$old ne "NULL"} { lappend ::eco_cut $old }
}

proc eco_clock {name near} {
    set iterm [[eco_inst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect [[[eco_inst $near] findITerm CLK] getNet]
}

source $::env(ECO_CONES)

# --------------------------------------------------------------------------
# Sweep
# --------------------------------------------------------------------------

# A gate goes when none of its outputs has a load. The search runs back
# from the nets that the edits cut.
proc eco_dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL)} [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

# Nets are kept by name, since a sweep may destroy one still waiting.
set swept 0
set todo [lmap net $eco_cut { $net getName }]
while {[llength $todo]} {
    set net [$block findNet [lindex $todo end]]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![eco_dead $inst]} continue
        foreach pin [$inst getITerms] {
            set input [$pin getNet]
            if {$input ne "NULL" && [$pin isInputSignal] && ![$input isSpecial]} { lappend todo [$input getName] }
        }
        set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]} }]
        puts "eco_apply: swept [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
        incr swept
        foreach output $outputs {
            if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        break
    }
}
puts "eco_apply: [llength $eco_new] cells added, $swept swept"

# --------------------------------------------------------------------------
# Start places
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets. Cells
# that only meet new cells take their places from those in later passes.
set placed {}
foreach cell $eco_new {
    if {[$cell getPlacementStatus] ne "NONE"} { dict set placed [$cell getName] 1 }
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach cell $eco_new {
        if {[dict exists $placed [$cell getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell} continue
                if {[lsearch -exact $eco_new $inst] >= 0 && ![dict exists $placed [$inst getName]]} continue
                if {[$inst getPlacementStatus] eq "NONE"} continue
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $cell setPlacementStatus PLACED
        dict set placed [$cell getName] 1
    }
}
foreach cell $eco_new {
    if {![dict exists $placed [$cell getName]]} { error "eco_apply: no start place for [$cell getName]" }
    $cell setPlacementStatus PLACED
}
