set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
source flow/kit.tcl

# LIBRARIES
foreach lib $kit_lib_files {
    read_liberty $lib
}
foreach master $::env(SYNTH_MACROS) {
    read_liberty [macro_lib_file $master]
}
foreach lef $kit_lef_files {
    read_lef $lef
}
foreach master $::env(SYNTH_MACROS) {
    read_lef [macro_lef_file $master]
}
set_dont_use $kit_dont_use

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_thread_count $::env(THREADS)

# HIERARCHY
# Units stay modules for the counts, by default with logic optimized across their borders (across), or each
# built where it stands with its borders as written (in_place). The layout gets a flat netlist whose cell
# names begin with the unit's instance path.
if {$::env(SYNTH_HIERARCHY) eq "in_place"} {
    set_keep_hierarchy -all -in_place
} else {
    set_keep_hierarchy -all -across
}

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $assignment
}
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$parameters {*}$boxes $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
write_netlist $out/${top}_hier.v
write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.txt
