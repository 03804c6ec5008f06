source flow/top/design.tcl
load_stage $build/3_2_detail_place.odb

# PLACED TIMING
# Ideal clocks at the slow corner, with the slices' slow views, scan flops, clock gates and the derates and
# uncertainties of the constraints.
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/place_hold.rpt
report_failing_paths -format tsv -file $reports/place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# SUMMARY
# Worst setup slack by kind of path, then in all. Paths through the slices' pass-through pins (fabric and
# scan) are shown apart, since their time is shared between the top's ports and the slices.
set top_registers {}
foreach cell [all_registers] {
    if {[get_property $cell ref_name] ne "wqs_slice"} {
        lappend top_registers $cell
    }
}
set kinds [dict create \
    spine [list -from $top_registers -to $top_registers] \
    links [list -through [get_pins u_slice*/link_*]] \
    inputs [list -from [all_inputs] -to $top_registers] \
    outputs [list -from $top_registers -to [all_outputs]] \
    pass_through [list -through [get_pins {u_slice*/fabric_* u_slice*/scan_*}]]]
dict for {kind selection} $kinds {
    set path [find_timing_paths -path_delay max {*}$selection]
    if {[llength $path] == 1} {
        puts [format "setup %-13s %8.1f ps" $kind [get_property $path slack]]
    }
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# UTILIZATION
# The spine's rows hold the top's cells, so its figure counts cells and taps over the rows.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
puts [format "spine utilization %.1f%%" [expr {100.0 * $cell_area / $row_area}]]
report_design_area
