source flow/kit.tcl
set build $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)
set sdc constraints/wqs_top.sdc
file mkdir $build/reports

# DESIGN
define_corners slow fast
read_db $build/4_cts.odb
foreach lib $kit_lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_liberty -corner slow [macro_lib_file fakeregfile_64x64]
read_liberty -corner fast [macro_lib_file fakeregfile_64x64]
read_liberty -corner slow $slice_views/wqs_slice_slow.lib
read_liberty -corner fast $slice_views/wqs_slice_fast.lib
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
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
# Signals on M2 to M7 with pin access on M1, below the supply straps on M8 and M9. The slices block M1 to M5
# over their whole area, so wires cross them on M6 and M7 only. A route that ends with overflow is kept, so
# that detailed routing shows where the layout fails.
set_routing_layers -signal M2-M7 -clock M4-M7
file delete $build/reports/congestion.rpt $build/reports/congestion_repair.rpt
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt
puts "route: [report_entries $build/reports/congestion.rpt] congested gcells after global routing"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
set_dont_use $kit_dont_use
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

# The layout on its global routes is where the grid and the drop are judged before detailed routing.
write_db $build/5_1_global_route.odb
write_def $build/5_1_global_route.def

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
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
