# --------------------------------------------------------------------------
# pdn.tcl   Power grid: M1/M2 rails, M8/M9 straps, macro stacks
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set width   $::env(STRAP_WIDTH)
set pitch   $::env(STRAP_PITCH)
set offset  $::env(STRAP_OFFSET)
set spacing [expr {$pitch / 2 - $width}]

# --------------------------------------------------------------------------
# Rails, M9 straps and macros
# --------------------------------------------------------------------------

# The rails reach the M9 straps through a stack of vias at each crossing,
# held to two cuts across so that M3 to M7 stay free for signals. The
# macros' M4 supply bars are reached the same way. Cuts stand 0.114 um
# apart, as the V8 pitch that pdngen picks by itself breaks the deck.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -max_rows 1 -cut_pitch 0.114

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen

# --------------------------------------------------------------------------
# M8 straps
# --------------------------------------------------------------------------

# pdngen joins no rail through a grid that holds horizontal M8 straps, as
# an M8 strap of one net would cut off every stack of the other net beneath
# it. So the M8 straps are drawn here over rails of their own net, one every
# pitch for each net and as long as the rail. The rail's stacks join each
# strap to the M9 straps of its net at every crossing.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set m2      [[ord::get_db_tech] findLayer M2]
set m8      [[ord::get_db_tech] findLayer M8]
set half    [expr {int($::env(M8_WIDTH) * $dbu / 2)}]
set core_y0 [[$block getCoreArea] yMin]
set step    [expr {int($pitch * $dbu)}]
set first   [expr {$core_y0 + int($offset * $dbu)}]

set drawn 0
foreach net {VDD VSS} shift [list 0 [expr {$step / 2}]] {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set rails {}
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m2} continue
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
    set levels [lsort -integer [dict keys $rails]]
    for {set target [expr {$first + $shift}]} {$target < [[$block getCoreArea] yMax]} {incr target $step} {
        set nearest [lindex [lsort -integer -index 1 [lmap y $levels { list $y [expr {abs($y - $target)}] }]] 0 0]
        foreach span [dict get $rails $nearest] {
            lassign $span x0 x1
            odb::dbSBox_create $swire $m8 $x0 [expr {$nearest - $half}] $x1 [expr {$nearest + $half}] STRIPE
            incr drawn
        }
    }
}
puts "pdn: $drawn M8 strap pieces"

check_power_grid -net VDD
check_power_grid -net VSS
