# --------------------------------------------------------------------------
# clock_report.tcl   Insertion delay per macro and for the flops
# --------------------------------------------------------------------------

# One row a macro clock pin and one for all flops of each clock: the
# earliest and latest arrival of the rising edge at every corner, from the
# clock port, derates included.

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $line -> clock early late]} {
            lappend found $clock $early $late
        }
    }
    return $found
}

proc report_insertion {path} {
    set out [open $path w]
    set corners [lmap scene [sta::scenes] { $scene name }]
    puts $out [format "%-44s %-6s %-5s %9s %9s" "clock pin" clock corner "min ps" "max ps"]
    set macro_pins {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set macros [string map {\\ {}} [$inst getName]] 1
        foreach iterm [$inst getITerms] {
            if {[regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
                lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    foreach pin $macro_pins {
        foreach corner $corners {
            foreach {clock early late} [pin_arrival $pin $corner] {
                puts $out [format "%-44s %-6s %-5s %9.1f %9.1f" [get_full_name $pin] $clock $corner $early $late]
            }
        }
    }
    foreach corner $corners {
        foreach clock {clk hclk} {
            set low 1e30
            set high -1e30
            set count 0
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                if {[dict exists $macros [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
                foreach {edge early late} [pin_arrival $pin $corner] {
                    if {$edge ne $clock} continue
                    set low [expr {min($low, $early)}]
                    set high [expr {max($high, $late)}]
                    incr count
                }
            }
            puts $out [format "%-44s %-6s %-5s %9.1f %9.1f" "flops ($count)" $clock $corner $low $high]
        }
    }
    close $out
}
