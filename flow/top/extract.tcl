source flow/kit.tcl
set build $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)
set sdc constraints/wqs_top.sdc

# DESIGN
define_corners slow typical fast
read_db $build/6_final.odb
foreach lib $kit_lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach corner {slow typical fast} {
    read_liberty -corner $corner [macro_lib_file fakeregfile_64x64]
    read_liberty -corner $corner $slice_views/wqs_slice_$corner.lib
}

# PARASITICS
# The kit has one set of extraction rules, so each corner reads the same SPEF. The slices' own wires are in
# their views. Extraction stops on shorts and opens, and then no SPEF is written.
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/6_final.spef
}

# REPORTS
# Each mode is read in turn with its own constraints behind the built tree.
set ::clock_tree_built 1
file mkdir $build/reports
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow typical fast} {
        puts [format "extract: %s %s setup %.1f tns %.1f hold %.1f tns %.1f" $mode $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
        > $build/reports/extract_${mode}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/extract_${mode}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/extract_${mode}_electrical.rpt
    report_clock_skew -scenes slow -digits 1
    report_clock_skew -scenes fast -digits 1
}
report_clock_latency -digits 1
report_design_area
