source flow/kit.tcl
set level $::env(TIMING_LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)
set top_dir $::env(TOP_DIR)
set slice_dir $::env(SLICE_DIR)
set session ${level}_${mode}_${corner}
set out_dir $::env(FLAT_DIR)
file mkdir $out_dir/sessions $out_dir/reports

if {$level ni {flat slice top}} {
    error "timing: unknown level $level"
}
set corner_tag [dict get {slow SS fast FF} $corner]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# INPUTS
set netlists [dict get [list \
    flat [list $slice_dir/6_final.v $top_dir/6_final.v] \
    slice [list $slice_dir/6_final.v] \
    top [list $top_dir/6_final.v]] $level]
set top_spef $top_dir/6_final.spef
set slice_spef $slice_dir/6_final.spef
set slice_view $::env(SLICE_VIEWS)/wqs_slice_$corner.lib
set inputs $netlists
if {$level ne "slice"} {
    lappend inputs $top_spef
}
if {$level ne "top"} {
    lappend inputs $slice_spef
}
if {$level eq "top"} {
    lappend inputs $slice_view
}
foreach file $inputs {
    if {![file readable $file]} {
        error "timing: $file is missing"
    }
}

# LIBRARIES
# One corner alone is loaded, so that the fast corner times with fast delays only. The memories have a typical
# view only, and the top alone sees each slice through its timing view of this corner.
foreach lib $kit_lib_files {
    read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
set memories [dict get {flat {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
    slice {fakeram_256x64 fakeregfile_128x64} top {fakeregfile_64x64}} $level]
foreach master $memories {
    read_liberty [macro_lib_file $master]
}
if {$level eq "top"} {
    read_liberty $slice_view
}

# NETLISTS
# The slice's netlist defines the module that the top's netlist instantiates four times.
foreach netlist $netlists {
    read_verilog $netlist
}
# A cell that no Liberty file and no netlist defines would become an empty box and drop out of the timing.
if {![link_design -no_black_boxes [expr {$level eq "slice" ? "wqs_slice" : "wqs_top"}]]} {
    error "timing: the netlists use cells that nothing defines"
}

# FIGURES
# Each line of the session's figures starts with its kind, for the summary to gather.
set figures [open $out_dir/sessions/$session.tsv w]
proc record {kind args} {
    puts $::figures [join [list $kind {*}$args] "\t"]
}
proc ps {time} {
    if {$time eq ""} {
        return "-"
    }
    return [format %+.1f $time]
}

# PARASITICS
# The slice's SPEF is read once for each instance, below its instance name.
if {$level ne "slice"} {
    read_spef $top_spef
}
if {$level eq "slice"} {
    read_spef $slice_spef
}
if {$level eq "flat"} {
    foreach instance $slices {
        read_spef -path $instance $slice_spef
    }
}

# Drivers without a load (spare adder and memory outputs) have no net in the SPEF. Any other driver without
# parasitics, or with a part of its net missing, stops the session.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "timing: report_parasitic_annotation gave no counts"
}
set loaded {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_property [get_pins $name] net]
    if {$net in {"" NULL}} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend loaded $name
            break
        }
    }
}
record annotation $level $mode $corner $unannotated [llength $loaded] $partial
if {$partial || [llength $loaded]} {
    error "timing: $partial drivers partly annotated, [llength $loaded] loaded drivers not annotated\
        ([lrange $loaded 0 4])"
}

# REGISTER CLOCKS
# A register's clock arrival is taken midway between its early and late rising edge, as the port budgets count
# it. Memories, clock gates and the slices' timing views are no sinks of the tree. Each register gives its
# midpoint, early and late arrival and its clock pin.
proc register_arrivals {} {
    set found {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate] || [get_property $cell ref_name] eq "wqs_slice"} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            error "timing: the clock does not reach [get_full_name $pin]"
        }
        dict set found [get_full_name $cell] [list [expr {($early + $late) / 2}] $early $late [get_full_name $pin]]
    }
    return $found
}

# The register whose midpoint lies nearest the mean of those given, as the helper of the constraints picks the
# reference of the port budgets.
proc nearest_register {arrivals} {
    set middles [lmap times [dict values $arrivals] { lindex $times 0 }]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set ranked [lmap {name times} $arrivals { list [expr {abs([lindex $times 0] - $mean)}] $name }]
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# CONSTRAINTS
# The top's constraints time the flat design. Only the slice's memory derates act inside it, and the rest of
# the slice's constraints describe its boundary. A command there that this session does not know stops it,
# since it may act inside.
set sdc_file [expr {$level eq "slice" ? "constraints/wqs_slice.sdc" : "constraints/wqs_top.sdc"}]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# The top's ports count from the mean clock arrival at its own registers, as in the top's sign-off, where the
# slices are timing views. Flat, the helper that the constraints source would take the slices' registers into
# that mean and move every port's reference, so once sourced its at_mean_arrival is replaced by one that names
# the top's register nearest the mean of the top's own.
if {$level eq "flat"} {
    rename source plain_source
    proc source {file} {
        uplevel 1 [list plain_source $file]
        if {$file ne "/opt/signoff/sdc.tcl"} {
            return
        }
        set_propagated_clock [all_clocks]
        set own [dict filter [register_arrivals] script {name times} { expr {![string match u_slice* $name]} }]
        set ::top_reference [lindex [dict get $own [nearest_register $own]] 3]
        proc ::at_mean_arrival {clock} {
            list -clock $clock -reference_pin [get_pins $::top_reference]
        }
    }
}
read_sdc $sdc_file
if {$level eq "flat"} {
    rename source {}
    rename plain_source source
    if {![info exists top_reference]} {
        error "timing: constraints/wqs_top.sdc did not source /opt/signoff/sdc.tcl, so its ports have no reference"
    }
}
set_propagated_clock [all_clocks]

set slice_sdc [open constraints/wqs_slice.sdc]
set slice_lines [split [read $slice_sdc] "\n"]
close $slice_sdc
set top_sdc [open constraints/wqs_top.sdc]
set top_lines [split [read $top_sdc] "\n"]
close $top_sdc
set boundary {set if error create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load source
    set_input_delay set_output_delay set_timing_derate}
foreach line $slice_lines {
    if {![regexp {^\s*([a-z_]+)} $line -> command]} continue
    if {$command ni $boundary} {
        error "timing: constraints/wqs_slice.sdc has $command, which the flat session does not carry"
    }
    if {$command ne "set_timing_derate"} continue
    if {[string match {*get_lib_cells*} $line]} {
        if {$level eq "flat"} {
            eval $line
        }
    } elseif {[string trim $line] ni [lmap top_line $top_lines { string trim $top_line }]} {
        error "timing: the slice's derate '[string trim $line]' differs from the top's"
    }
}

# Scan enable is held low at the top's port in functional mode and must arrive constant at every slice. In
# shift mode it is timed, and each slice's pin must see it.
if {$level eq "flat"} {
    foreach instance $slices {
        set timed [llength [find_timing_paths -through [get_pins $instance/scan_en] -group_path_count 1]]
        if {$mode eq "func" && $timed} {
            error "timing: scan_en is not constant at $instance in func mode"
        }
        if {$mode eq "shift" && !$timed} {
            error "timing: scan_en is not timed through $instance in shift mode"
        }
    }
}

# SLACK

set fails {}
foreach side {max min} {
    set failing 0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] < 0} {
            incr failing
        }
    }
    lappend fails $failing
}
record slack $level $mode $corner \
    [ps [worst_slack -max]] [format %.1f [total_negative_slack -max]] [lindex $fails 0] \
    [ps [worst_slack -min]] [format %.1f [total_negative_slack -min]] [lindex $fails 1]

# Worst slack of the paths from scan_en, which only shift mode times.
set enable {}
foreach side {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    lappend enable [ps [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]]
}
record enable $level $mode $corner {*}$enable

# Worst slack at the registers and memories of each part, the top's own and each slice's.
set worst_part {}
foreach pin [all_registers -data_pins] {
    set part $level
    if {$level eq "flat"} {
        set part top
        regexp {^(u_slice\d)/} [get_full_name $pin] -> part
    }
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {![dict exists $worst_part $part $side] || $slack < [dict get $worst_part $part $side]} {
            dict set worst_part $part $side $slack
        }
    }
}
foreach part [lsort [dict keys $worst_part]] {
    record part $level $mode $corner $part [ps [dict get $worst_part $part max]] [ps [dict get $worst_part $part min]]
}

foreach side {max min} check {setup hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
        record path $level $mode $corner $check [ps [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
    report_checks -path_delay $side -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $out_dir/reports/${session}_$check.rpt
}

# CLOCK ARRIVAL
source flow/flat/skew.tcl

# SLICE BOUNDARY
# The groups follow the slice's constraints, where the reset and the scan enable share the link budget. Every
# slice port but the clock must fall into one group.
set groups {
    link input {link_req_valid link_req_data*}
    link output {link_rsp_valid link_rsp_data* link_ready}
    reset input {rst_n}
    fabric input {fabric_n_data* fabric_n_valid fabric_s_credit}
    fabric output {fabric_s_data* fabric_s_valid fabric_n_credit}
    scan input {scan_in*}
    scan output {scan_out*}
    enable input {scan_en}
}
set budget_variables {link link reset link fabric fabric scan scan enable link}
set budgets {}
set slice_text [join $slice_lines "\n"]
foreach {group name} $budget_variables {
    if {![regexp [format {set %s_budget \[dict get \{([^\}]*)\}} $name] $slice_text -> modes]} {
        error "timing: constraints/wqs_slice.sdc sets no ${name}_budget"
    }
    dict set budgets $group $modes
}
if {![regexp {set_clock_uncertainty -setup (\S+)} $slice_text -> slice_uncertainty]} {
    error "timing: constraints/wqs_slice.sdc sets no setup uncertainty"
}
if {$level eq "flat"} {
    set period [get_property [get_clocks clk] period]
    foreach instance $slices {
        set grouped {}
        foreach {group direction patterns} $groups {
            foreach pattern $patterns {
                foreach pin [get_pins $instance/$pattern] {
                    dict incr grouped [get_full_name $pin]
                }
            }
        }
        foreach pin [get_pins $instance/*] {
            set name [get_full_name $pin]
            set count [expr {[dict exists $grouped $name] ? [dict get $grouped $name] : 0}]
            if {$name ne "$instance/clk" && $count != 1} {
                error "timing: $name is in $count port groups, not one"
            }
        }
    }

    # CROSSINGS
    foreach instance $slices {
        foreach {group direction patterns} $groups {
            set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
            set slacks {}
            foreach side {max min} {
                set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                lappend slacks [ps [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]]
            }
            record cross $mode $corner $instance $group $direction {*}$slacks
        }
    }

    # BUDGETS
    # The delay used outside an instance counts from the clock arrival at its register nearest the mean, late
    # for an input and early for an output, as the timer takes the reference register of the slice's
    # constraints. An input uses its latest arrival at the first cells inside. An output uses what its required
    # time at the driver inside leaves of the period.
    set worst {}
    foreach instance $slices {
        lassign [dict get $reference $instance] middle early late
        foreach {group direction patterns} $groups {
            set used ""
            foreach pattern $patterns {
                foreach port [get_pins $instance/$pattern] {
                    foreach pin [get_pins -quiet -of_objects [get_nets $instance/[get_name $port]]] {
                        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} continue
                        set time [get_property $pin [expr {$direction eq "input" ? "arrival_max" : "required_max"}]]
                        if {![string is double -strict $time] || abs($time) > 1e6} continue
                        if {$direction eq "input"} {
                            set outside [expr {$time - $late}]
                        } else {
                            set outside [expr {$period - $slice_uncertainty + $early - $time}]
                        }
                        if {$used eq "" || $outside > $used} {
                            set used $outside
                        }
                    }
                }
            }
            set budget [dict get $budgets $group $mode]
            record budget $mode $corner $instance $group $direction [ps $used] $budget \
                [expr {$used eq "" ? "no path" : $used <= $budget ? "closed" : "open"}]
            set key $group-$direction
            if {$used ne "" && (![dict exists $worst $key] || $used > [lindex [dict get $worst $key] 0])} {
                dict set worst $key [list $used $instance]
            }
        }
    }
    foreach {group direction patterns} $groups {
        set key $group-$direction
        set used "no path"
        set instance -
        if {[dict exists $worst $key]} {
            lassign [dict get $worst $key] used instance
            set used [format %.1f $used]
        }
        record handoff [join [list $key $group $patterns $direction \
            [dict get $budgets $group func] [dict get $budgets $group shift] $used $instance] ,]
    }
}
close $figures
puts "timing: $session done"
