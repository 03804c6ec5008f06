source flow/kit.tcl
set kind $::env(HANDOFF_KIND)
set source_dir $::env(HANDOFF_SOURCE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

if {$kind ni {slice top}} {
    error "handoff: unknown kind $kind"
}
set cell wqs_$kind

# LIBRARIES
# One corner alone is loaded, because a session with several gives every view the slow clock-to-output.
foreach lib $kit_lib_files {
    read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
set memories [dict get {slice {fakeram_256x64 fakeregfile_128x64} top {fakeregfile_64x64}} $kind]
foreach master $memories {
    read_liberty [macro_lib_file $master]
}
if {$kind eq "top"} {
    read_liberty $::env(HANDOFF_SLICE_VIEWS)/wqs_slice_$corner.lib
}

# ROUTED LEVEL
read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef

# CONSTRAINTS
# The views and the clock report take the level's constraints less set_driving_cell, which would add the
# input driver's delay to every arc of the model and to the clock pin. The layout flow's mode times the
# chains and the functional paths at once, as the slice's own views do.
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
set dropped 0
rename set_driving_cell plain_set_driving_cell
proc set_driving_cell {args} {
    incr ::dropped
}
read_sdc constraints/$cell.sdc
rename set_driving_cell {}
rename plain_set_driving_cell set_driving_cell
if {!$dropped} {
    error "handoff: constraints/$cell.sdc has no set_driving_cell to leave out"
}
set_propagated_clock [all_clocks]

# CLOCK ARRIVAL
# Each clock pin gives its early and late rising edge. The slices' clock pins, the memories and the
# registers are reported apart, and clock gates are left out. The memories are no registers to the timer,
# so their clock pins are found by name.
set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_clock_gate]} continue
    if {[get_property $instance ref_name] eq "wqs_slice"} {
        lappend sinks [get_full_name $instance] $pin
    } else {
        lappend sinks registers $pin
    }
}
foreach master $memories {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $master"] -filter is_clock] {
        lappend sinks memories $pin
    }
}
set groups {}
foreach {group pin} $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "handoff: the clock does not reach [get_full_name $pin]"
    }
    dict lappend groups $group [list $early $late]
}
foreach group {registers memories} {
    if {![dict exists $groups $group]} {
        error "handoff: no $group found on the clock"
    }
}
set report [open $out/${cell}_clock_$corner.txt w]
puts $report "# clock arrival at the clock pins of $cell, $corner corner, ideal edge at clk, in ps"
puts $report [format "%-10s %6s %8s %8s %8s %8s" sinks count early late mean spread]
foreach group [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    set early [tcl::mathfunc::min {*}[lmap times $arrivals { lindex $times 0 }]]
    set late [tcl::mathfunc::max {*}[lmap times $arrivals { lindex $times 1 }]]
    set middles [lmap times $arrivals { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $arrivals] $early $late $mean $spread]
}
close $report

# VIEWS
# The slice's views come from its own flow, so only the top writes them here.
if {$kind eq "top"} {
    write_timing_model -library_name wqs_top_$corner -cell_name wqs_top $out/wqs_top_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out/wqs_top.lef
    }
}
