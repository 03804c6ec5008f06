source flow/kit.tcl
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT $text"
}

# TARGETS
set start_utilization 0.52
set utilization_tolerance 0.03
set halo 1.08
set corridor_width 15.12
set chains 4
set top_layer M5
set slvt_share 0.35

# DESIGN
foreach lef $kit_lef_files {
    read_lef $lef
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_lef [macro_lef_file $master]
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# START UTILIZATION
# Cell area of the first synthesis and macro area over the core, as the outline was sized.
set synth_area ""
set counts [open $::env(CHECK_COUNTS)]
while {[gets $counts line] >= 0} {
    if {[regexp {^total\s+\d+\s+\d+\s+([0-9.]+)} $line -> area]} {
        set synth_area $area
    }
}
close $counts
if {$synth_area eq ""} {
    fault "no synthesis cell area in $::env(CHECK_COUNTS)"
    set synth_area 0
}
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($synth_area + $macro_area) / $core_area}]
puts [format "start utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * $utilization}] $synth_area $macro_area $core_area]
if {abs($utilization - $start_utilization) > $utilization_tolerance} {
    fault [format "start utilization %.1f%% is not within 3 points of 52%%" [expr {100 * $utilization}]]
}

# MACROS
# Inside the core, on the manufacturing grid, R0 or MY only, no overlap, and clear of the corridor.
set grid [$tech getManufacturingGrid]
set corridor_right [expr {[$core xMin] + round($corridor_width * $dbu)}]
if {[llength $macros] != 8} {
    fault "[llength $macros] macros, not 8"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fault "$name is [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "$name is off the manufacturing grid"
    }
    if {[$box xMin] < $corridor_right} {
        fault "$name reaches into the feedthrough corridor"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax] &&
            [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
            fault "$name overlaps [$other getName]"
        }
    }
}

# KEEP-OUTS
# No standard cell within the halo of a macro.
set keep [expr {round($halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $keep && [$box xMin] < [$mbox xMax] + $keep &&
            [$box yMax] > [$mbox yMin] - $keep && [$box yMin] < [$mbox yMax] + $keep} {
            incr intruders
            if {$intruders <= 5} {
                fault "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fault "[expr {$intruders - 5}] more cells within a macro halo"
}

# FEEDTHROUGH REGISTERS
# At mid-height in the corridor.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set feed_flops 0
foreach inst [$block getInsts] {
    if {![string match u_feed.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr feed_flops
    lassign [$inst getLocation] x y
    if {$x > $corridor_right || abs($y - $middle) > round(10.0 * $dbu)} {
        fault "feedthrough register [$inst getName] is not at mid-height in the corridor"
    }
}
if {$feed_flops == 0} {
    fault "no feedthrough registers under u_feed"
}

# PINS
# Fabric pins north and south inside the corridor, each south pin under its north partner; the rest on the east.
proc pin_place {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
array set pin_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set place [pin_place $bterm]
    if {$place eq ""} {
        fault "port $name has no pin"
        continue
    }
    lassign $place x y layer
    if {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        fault "port $name is on $layer, above $top_layer"
    }
    if {[string match fabric_n_* $name]} {
        set edge [expr {$y >= [$die yMax] - round(1.0 * $dbu) ? "north" : "elsewhere"}]
        set pin_x($name) $x
    } elseif {[string match fabric_s_* $name]} {
        set edge [expr {$y <= [$die yMin] + round(1.0 * $dbu) ? "south" : "elsewhere"}]
        set pin_x($name) $x
    } else {
        set edge [expr {$x >= [$die xMax] - round(1.0 * $dbu) ? "east" : "elsewhere"}]
    }
    if {$edge eq "elsewhere"} {
        fault "port $name is not on its edge"
    } elseif {$edge ne "east" && ($x < [$core xMin] || $x > $corridor_right)} {
        fault "port $name lies outside the corridor"
    }
}
foreach name [array names pin_x fabric_n_*] {
    set partner [string map {fabric_n_data fabric_s_data fabric_n_valid fabric_s_valid fabric_n_credit fabric_s_credit} $name]
    if {![info exists pin_x($partner)] || $pin_x($partner) != $pin_x($name)} {
        fault "port $partner does not share the x position of $name"
    }
}

# SUPPLY
# Every supply pin on a supply net, and each net one connected grid with pins on the top layer.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        fault "no $supply net"
        continue
    }
    set on_top 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $top_layer} {
                    incr on_top
                }
            }
        }
    }
    if {$on_top == 0} {
        fault "$supply has no pins on $top_layer"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                fault "$supply has wires on [$layer getName]"
                break
            }
        }
    }
    if {[catch {check_power_grid -net $supply} message]} {
        fault "$supply grid is not connected: $message"
    }
}

# SCAN CHAINS
# Each scan_in port leads through SI and QN, and through buffers and inverters only, to its scan_out port.
# Repair may split a chain net with an inverter pair. Every scan flop is on exactly one chain, and the chains
# differ in length by one flop at most.
proc reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reached [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
array set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    while {$end eq ""} {
        set next [lsearch -all -inline -index 0 [reached $net] flop]
        set ports [lsearch -all -inline -index 0 [reached $net] port]
        if {[llength $next] == 1} {
            set inst [lindex $next 0 1]
            if {[info exists on_chain([$inst getName])]} {
                set end "a loop at [$inst getName]"
                break
            }
            set on_chain([$inst getName]) $chain
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set end "an open QN at [$inst getName]"
            }
        } elseif {[llength $next] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
            set end done
        } else {
            set end "[llength $next] scan inputs after $length flops"
        }
    }
    if {$end ne "done"} {
        fault "chain $chain ends in $end"
    }
    lappend lengths $length
}
puts "scan chains: $lengths of $scan_flops scan flops"
if {[array size on_chain] != $scan_flops} {
    fault "[expr {$scan_flops - [array size on_chain]}] scan flops are on no chain"
}
if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "chains are unbalanced: $lengths"
}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        fault "[$inst getName] has no scan"
        break
    }
}

# THRESHOLD MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
}
puts [format "SLVT %.1f%% of %d cells" [expr {100.0 * $slvt / max($cells, 1)}] $cells]
if {$slvt > $slvt_share * $cells} {
    fault "SLVT cells are over 35% of all cells"
}

# FLOW SETTINGS
# Signal routing and the power pins stay at or below the top layer.
set script [open flow/slice/floorplan.tcl]
set text [read $script]
close $script
if {![regexp -line {^set_routing_layers -signal M\d+-(M\d+) -clock M\d+-(M\d+)} $text -> signal_top clock_top]} {
    fault "the floorplan script sets no routing layers"
} elseif {$signal_top ne $top_layer || $clock_top ne $top_layer} {
    fault "routing reaches $signal_top and $clock_top, not $top_layer"
}
if {![regexp -line "^define_pdn_grid -name core .*-pins $top_layer" $text]} {
    fault "the power grid's pins are not on $top_layer"
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: passed"
