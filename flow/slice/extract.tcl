source flow/kit.tcl
set build $::env(BUILD_DIR)
set sdc constraints/wqs_slice.sdc

# DESIGN
define_corners slow typical fast
read_db $build/6_final.odb
foreach lib $kit_lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    foreach corner {slow typical fast} {
        read_liberty -corner $corner [macro_lib_file $master]
    }
}

# PARASITICS
# The kit has one set of extraction rules, so each corner reads the same SPEF. Extraction stops on shorts and
# opens, and then no SPEF is written.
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
