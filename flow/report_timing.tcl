source flow/kit.tcl
set out $::env(REPORT_OUT)
file mkdir [file dirname $out]

# DESIGN
read_db $::env(REPORT_DB)
foreach lib $kit_lib_files {
    read_liberty $lib
}
foreach master $::env(REPORT_MACROS) {
    read_liberty [macro_lib_file $master]
}

# CONSTRAINTS
# Every query in the constraints must find something, so a constraint that matches nothing stops the report.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set options [lrange $args 0 end-1]
        if {[llength $args] && "-of_objects" ni $options} {
            foreach pattern [lindex $args end] {
                if {![llength [plain_QUERY {*}$options $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
        }
        return [plain_QUERY {*}$args]
    }]
}
read_sdc $::env(REPORT_SDC)
foreach query $queries {
    rename $query {}
    rename plain_$query $query
}
source $kit_dir/setRC.tcl
estimate_parasitics -placement

# GAPS
# Unconstrained endpoints, ports without delays, unclocked registers and loops all fail the report.
check_setup -verbose > $out.check
set gaps [file size $out.check]

# SLACK
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
set text [open $out.summary w]
puts $text "mode $::env(SIGNOFF_MODE)"
puts $text [format "setup_wns_ps %.1f" [expr {min(0.0, $setup_slack)}]]
puts $text [format "setup_tns_ps %.1f" $setup_tns]
puts $text [format "setup_worst_slack_ps %.1f" $setup_slack]
puts $text [format "hold_worst_slack_ps %.1f" $hold_slack]
close $text
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $out.setup
report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical

if {$gaps} {
    puts "report_timing: the constraints leave gaps, see $out.check"
    exit 1
}
