source flow/kit.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LOAD KINDS
# A hold buffer is one that repair named hold*. Its loads are sorted into scan input, data pin of a register,
# another hold buffer, a memory or slice pin, and any other cell.
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match hold* [$inst getName]]} {
        return hold
    }
    if {[$master isBlock]} {
        return macro
    }
    if {[string match SDFH* [$master getName]]} {
        return [expr {[[$iterm getMTerm] getName] eq "SI" ? "SI" : "D"}]
    }
    return other
}

proc net_kinds {net} {
    set kinds {}
    if {[llength [$net getBTerms]]} {
        lappend kinds port
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend kinds [load_kind $iterm]
        }
    }
    return [lsort -unique $kinds]
}

# STRING SOURCE
# The ports, and the slices' outputs, whose nets reach the head of a string of hold buffers through gates
# alone, up to three levels back and through no register or other block.
proc driver_of {net} {
    set output [$net getFirstOutput]
    expr {$output eq "NULL" ? "" : [$output getInst]}
}

proc source_ports {net levels} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set driver [driver_of $net]
    if {$driver eq "" || $levels == 0} {
        return $ports
    }
    set master [$driver getMaster]
    if {[$master getName] eq "wqs_slice"} {
        return [linsert $ports 0 slice]
    }
    if {[$master isBlock] || [string match SDFH* [$master getName]]} {
        return $ports
    }
    if {![string match hold* [$driver getName]]} {
        incr levels -1
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ports {*}[source_ports [$iterm getNet] $levels]
        }
    }
    return $ports
}

proc string_source {inst} {
    set sources [source_ports [[$inst findITerm A] getNet] 3]
    foreach source $sources {
        if {[string match client_* $source]} {
            return client
        }
    }
    if {"slice" in $sources} {
        return slice
    }
    return ""
}

# COUNTS
# Each hold buffer is charged to one class: a string fed from a client input or a slice output through gates
# alone, or else what its string ends on.
set classes [dict create]
set cells 0
set cell_area 0.0
set hold_area 0.0
set direct [dict create]
set ends [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    set net [[$inst findITerm Y] getNet]
    dict incr direct [join [net_kinds $net] +]

    # A buffer of a string is charged to what the string ends on.
    set reached {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach kind [net_kinds $net] {
            if {$kind ne "hold"} {
                lappend reached $kind
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [load_kind $iterm] eq "hold"} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    dict incr ends [join [lsort -unique $reached] +]
    set source [string_source $inst]
    if {$source eq "client"} {
        dict incr classes "client input"
    } elseif {$source eq "slice"} {
        dict incr classes "slice output"
    } elseif {"SI" in $reached} {
        dict incr classes "scan input"
    } elseif {"macro" in $reached} {
        dict incr classes "memory or slice pin"
    } elseif {"D" in $reached} {
        dict incr classes "D"
    } else {
        dict incr classes "other cell"
    }
}

# REPORT
set total [expr {[dict size $direct] ? [tcl::mathop::+ {*}[dict values $direct]] : 0}]
puts [format "hold_buffers: cells %d, cell area %.1f um2, hold buffers %d, their area %.1f um2" \
    $cells $cell_area $total $hold_area]
foreach kind [lsort [dict keys $direct]] {
    puts "hold_buffers: drives $kind [dict get $direct $kind]"
}
foreach kind [lsort [dict keys $ends]] {
    puts "hold_buffers: serves $kind [dict get $ends $kind]"
}
foreach class [lsort [dict keys $classes]] {
    puts "hold_buffers: class $class [dict get $classes $class]"
}
