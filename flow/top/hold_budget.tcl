source flow/kit.tcl
set build $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)
set out $::env(BUDGET_DIR)
set checkpoint $::env(BUDGET_DB)
file mkdir $out

# DESIGN
# One corner alone, so that every delay and the slices' views are those of that corner. Paths are reported
# at FF, clock arrivals at every corner.
set corner $::env(BUDGET_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
read_db $checkpoint
foreach lib $kit_lib_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner_tag}_] $lib]
}
read_liberty -corner $corner [macro_lib_file fakeregfile_64x64]
read_liberty -corner $corner $slice_views/wqs_slice_$corner.lib
if {[info exists ::env(BUDGET_SPEF)]} {
    read_spef -corner $corner $::env(BUDGET_SPEF)
} else {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc constraints/wqs_top.sdc
set_propagated_clock [all_clocks]
puts [format "hold_budget: %s register clock mean %.1f" $corner [mean_clock_arrival clk]]

# CLOCK ARRIVALS
# The arrival of each class of sink, midway between early and late, from the clock port.
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
set client_registers {}
foreach pin [get_fanout -from [get_ports {client_req_valid* client_req_data* client_rsp_credit*}] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || ![llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
        continue
    }
    dict set client_registers [get_full_name $cell] 1
}
set sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        set class "clock gates"
    } elseif {[dict exists $client_registers [get_full_name $cell]]} {
        set class "client port registers"
    } elseif {[string match {spine\[*\].u_response_fifo.entry*} [get_full_name $cell]]} {
        set class "response FIFO registers"
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
        set class "other registers"
    } else {
        continue
    }
    dict lappend sinks $class [arrival $pin]
}
foreach pin [get_pins {u_inflight*.u_macro/rclk u_inflight*.u_macro/wclk}] {
    dict lappend sinks "memory clock pins" [arrival $pin]
}
foreach pin [get_pins u_slice*/clk] {
    dict lappend sinks "slice clock pins" [arrival $pin]
}
dict for {class times} $sinks {
    puts [format "hold_budget: $corner arrival %s: %d sinks, min %.1f mean %.1f max %.1f" $class [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}

if {$corner ne "fast"} {
    exit
}

# CLIENT INPUTS
# The worst hold path from each client input bit.
set channel [open $out/client.json w]
foreach port [get_ports {client_req_valid* client_req_data* client_rsp_credit*}] {
    with_output_to_variable text {
        report_checks -path_delay min -from $port -format json
    }
    puts $channel $text
}
close $channel

# OTHER ENDPOINTS
# Every endpoint with less than 60 ps of hold slack at FF, one path each.
with_output_to_variable text {
    report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 60 -format json
}
set channel [open $out/endpoints.json w]
puts $channel $text
close $channel
