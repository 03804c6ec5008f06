# REGISTER CLOCKS
set arrival [register_arrivals]
if {![dict size $arrival]} {
    error "skew: no register is clocked"
}

proc mean {times} {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The mean midpoint, early and late arrival at the registers whose names match a pattern and not the other.
proc record_mean {scope pattern {other ""}} {
    set registers [dict filter $::arrival script {name times} {
        expr {[string match $pattern $name] && ![string match $other $name]}
    }]
    set means {}
    foreach side {0 1 2} {
        lappend means [mean [lmap times [dict values $registers] { lindex $times $side }]]
    }
    record mean $::level $::mode $::corner $scope [dict size $registers] {*}[lmap time $means { format %.1f $time }]
    return $means
}

set mean_arrival [dict create all [record_mean all *]]
if {$level eq "flat"} {
    dict set mean_arrival top [record_mean top * u_slice*]
    foreach instance $slices {
        dict set mean_arrival $instance [record_mean $instance $instance/*]
    }
}

# REFERENCE REGISTERS
# The port budgets of a scope count from its register nearest the mean. Flat, the top's ports count from the
# top's own registers, as the constraints were read, and each slice's from its own.
proc record_reference {scope registers} {
    set name [nearest_register $registers]
    lassign [dict get $registers $name] middle early late
    record reference $::level $::mode $::corner $scope $name {*}[lmap time [list $middle $early $late] { format %.1f $time }]
    return [list $middle $early $late]
}

set reference {}
if {$level eq "flat"} {
    dict set reference top [record_reference top [dict filter $arrival script {name times} {
        expr {![string match u_slice* $name]}
    }]]
    foreach instance $slices {
        dict set reference $instance [record_reference $instance [dict filter $arrival key $instance/*]]
    }
} else {
    dict set reference $level [record_reference $level $arrival]
}

# PORT REGISTERS
# Registers that end a path from an input of the scope, or start a path to one of its outputs. The paths are
# the timer's, since a walk of the netlist stops at the slices' pins. Inputs held by case analysis start none.
proc port_registers {inputs outputs prefix} {
    set pins {}
    if {[llength $inputs]} {
        foreach end [find_timing_paths -through $inputs -group_path_count 10000000 -endpoint_path_count 1] {
            lappend pins [get_property $end endpoint]
        }
    }
    if {[llength $outputs]} {
        set most 1000
        set counts {}
        foreach end [find_timing_paths -through $outputs -group_path_count 10000000 -endpoint_path_count $most \
                -unique_paths_to_endpoint] {
            lappend pins [get_property $end startpoint]
            dict incr counts [get_full_name [get_property $end endpoint]]
        }
        dict for {endpoint count} $counts {
            if {$count >= $most} {
                error "skew: $endpoint has $most paths or more from the outputs' registers, too many to list"
            }
        }
    }
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_property $pin instance]]
        if {[string match $prefix* $name] && [dict exists $::arrival $name]} {
            dict set found $name [lindex [dict get $::arrival $name] 0]
        }
    }
    return $found
}

# A port register may lie 5% of the period or 30 ps, whichever is larger, from the mean that the scope's
# budgets count from.
proc record_skew {scope registers mean} {
    set times [dict values $registers]
    if {![llength $times]} {
        error "skew: no port registers in $scope"
    }
    set deviation [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
    set bar [expr {max(0.05 * [get_property [get_clocks clk] period], 30.0)}]
    record skew $::level $::mode $::corner $scope [llength $times] \
        [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] \
        [format %.1f [mean $times]] [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] \
        [format %.1f $mean] [format %.1f $deviation] [format %.1f $bar] [expr {$deviation <= $bar ? "within" : "over"}]
}

set clock_ports [lmap port [get_property [get_clocks clk] sources] { get_full_name $port }]
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
record_skew ports [port_registers $inputs [all_outputs] ""] \
    [lindex [dict get $mean_arrival [expr {$level eq "flat" ? "top" : "all"}]] 0]

if {$level eq "flat"} {
    foreach instance $slices {
        set pins [get_pins $instance/*]
        set inputs [lmap pin $pins {
            expr {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk" ? $pin : [continue]}
        }]
        set outputs [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
        record_skew $instance [port_registers $inputs $outputs $instance/] [lindex [dict get $mean_arrival $instance] 0]
    }
}
