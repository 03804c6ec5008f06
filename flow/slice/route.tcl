source flow/kit.tcl
set build $::env(BUILD_DIR)
set sdc constraints/wqs_slice.sdc
file mkdir $build/reports

# DESIGN
define_corners slow fast
read_db $build/4_cts.odb
foreach lib $kit_lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner slow [macro_lib_file $master]
    read_liberty -corner fast [macro_lib_file $master]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $kit_dont_use

# Counts the entries of a report that the routers write in the DRC format; no file means none.
proc report_entries {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# GLOBAL ROUTE
# Signals on M2 to M5 with pin access on M1, the clock on M4 and M5. A route that ends with overflow is kept,
# so that detailed routing shows where the layout fails.
set_routing_layers -signal M2-M5 -clock M4-M5
file delete $build/reports/congestion.rpt $build/reports/congestion_repair.rpt
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt
puts "route: [report_entries $build/reports/congestion.rpt] congested gcells after global routing"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup_margin 0 -hold_margin 10

# Hold repair can put one buffer where a wide net splits, such as the register file's write mask, and leave it
# to drive every pin (hold7999 drove sixteen at 0.49 ns of slew). Design repair runs again to size it up.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
puts "route: [report_entries $build/reports/congestion_repair.rpt] congested gcells after repair"
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "route: global %s setup %.1f tns %.1f hold %.1f tns %.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
puts "route: [report_entries $build/reports/route_drc.rpt] violations after detailed routing"

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $build/reports/antennas.rpt

# FILL
# Each threshold has its own fillers, which keep the implant of the rows beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKPOINT
write_db $build/5_route.odb
write_def $build/5_route.def
