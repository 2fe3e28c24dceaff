# --------------------------------------------------------------------------
# edit.tcl   ECO 2 connections on the release 2.0 database
# --------------------------------------------------------------------------

source flow/setup.tcl
load_design $::env(START_DB) 1
set stem $::env(EDIT_DIR)/edit
set block [ord::get_db_block]

# Names as the mapping writes them, with the database's escapes as a
# second try
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        puts "ECO2 EDIT FAIL: no [string tolower $kind] $name"
        exit 1
    }
    return $object
}

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

# Only pins change. No cell is added, removed, moved or resized, and the
# wires of every net whose pins change are destroyed for the router.
proc eco2_net {name} {
    odb::dbNet_create $::block $name
}

# The spares are held from sizing and removal, which odb also takes as a
# bar to connecting them, so the hold is lifted for the edit and set again.
proc eco2_connect {inst pin net} {
    set cell [find_object Inst $inst]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set term [$cell findITerm $pin]
    set old [$term getNet]
    foreach object [list $old [find_object Net $net]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::held_nets $object
        }
    }
    if {$old ne "NULL"} {
        $term disconnect
    }
    $term connect [find_object Net $net]
    $cell setDoNotTouch $held
    incr ::connected
}

proc eco2_cut {inst pin} {
    set cell [find_object Inst $inst]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    [$cell findITerm $pin] disconnect
    $cell setDoNotTouch $held
    incr ::cut
}

proc eco2_reroute {net} {
    set wire [[find_object Net $net] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ::unrouted
    }
}

set connected 0
set cut 0
set unrouted 0
set held_nets {}
source $::env(EDIT_FILE)
foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 1
}
puts "eco2 edit: $connected pins connected, $cut outputs cut, $unrouted wires destroyed"

write_db      $stem.odb
write_def     $stem.def
write_verilog $stem.v

# --------------------------------------------------------------------------
# Paths through the patch on placement estimates
# --------------------------------------------------------------------------

# The estimate is taken for every net, the patch's and the rest alike.
estimate_parasitics -placement
set cells [get_cells $::env(EDIT_CELLS)]
set outputs [get_pins -of_objects $cells -filter "direction == output"]
set out [open $stem.paths.txt w]
puts $out [format "%-22s %10s %10s %10s %10s" "worst path through" "setup SS" "hold SS" "setup FF" "hold FF"]
foreach pin $outputs {
    set row [list [get_full_name $pin]]
    foreach corner {ss ff} {
        foreach delay {max min} {
            set path [find_timing_paths -through $pin -path_delay $delay -corner $corner]
            lappend row [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
        }
    }
    puts $out [format "%-22s %10s %10s %10s %10s" {*}$row]
}
foreach corner {ss ff} {
    foreach delay {max min} {
        with_output_to_variable text [list report_checks -through $outputs -path_delay $delay -corner $corner \
            -format full -fields {slew cap} -digits 1]
        puts $out $text
    }
}
close $out
puts "eco2 edit: paths through the patch in $stem.paths.txt"
