# --------------------------------------------------------------------------
# synth.tcl   Synthesis of gaida_dnc with gatesyn
# --------------------------------------------------------------------------

set out $::env(SYNTH_DIR)
file mkdir $out $out/reports

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first file sets the units, so standard cells come before the macros.
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}

set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $line
}
close $list

read_slang -top gaida_dnc -G DIR_BANKS=$::env(DIR_BANKS) {*}$files
set_reset_inputs {rst_n hresetn}

# Registers keep the names and polarity of the RTL, so that the
# register-by-register checks pair every flop. Kept enables would stay as
# multiplexers and leave nothing to gate, so only the policy is set.
set_design_rules -same_polarity
set_register_policy keep

# Enables become LVT clock gates of at most CLOCK_GATE_BITS flops each, so
# that no gate needs a tree behind it. SE is tied low here and joined to
# scan_en after the floorplan.
set_clock_gating -cells $::env(CLOCK_GATE) -max_bits $::env(CLOCK_GATE_BITS)

# Units stay grouped under their instance names, with logic optimised
# across their borders, so that floorplan regions and reports can find them.
set_keep_hierarchy -all -min_size $::env(SYNTH_KEEP) -across

# --------------------------------------------------------------------------
# Constraints and build
# --------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_netlist -flat -paths $out/gaida_dnc.v
write_reference -findings $out/reference.findings $out/reference.v

report_results            > $out/reports/results.txt
report_estimate           > $out/reports/estimate.txt
report_cell_usage -flat   > $out/reports/cells_flat.txt
report_cell_usage         > $out/reports/cells_by_module.txt
report_memories           > $out/reports/memories.txt
report_self_check         > $out/reports/self_check.txt
report_checks -path_count 20 > $out/reports/paths.txt
