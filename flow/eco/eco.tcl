source flow/kit.tcl
set build $::env(BUILD_DIR)
set sdc constraints/wqs_slice.sdc
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
file mkdir $build/reports

# DESIGN
# The frozen routed slice, with the corners, constraints and mode of its route stage.
define_corners slow fast
read_db $::env(FROZEN_DB)
foreach lib $kit_lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner slow [macro_lib_file $master]
    read_liberty -corner fast [macro_lib_file $master]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $::env(ECO_PATCH)]
set patch [dict create cell {} net {} connection {} endpoint {}]
foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
        dict lappend patch [lindex $line 0] [lrange $line 1 end]
    }
}
close $channel

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Nets whose pins change are routed again.
set touched_nets [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
    }
}

# OLD CONES
# Every gate behind a changed register input, up to registers, macros and ports. Of these, the sweep below
# removes the gates that nothing drives any more.
set old_cone [dict create]
set endpoints {}
foreach endpoint [dict get $patch endpoint] {
    lassign $endpoint name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    lappend endpoints [list $iterm [lrange $endpoint 2 end]]
    set stack [list [$iterm getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        set driver [driver_inst $net]
        if {$driver eq "NULL" || [sequential $driver] || [dict exists $old_cone [$driver getName]]} {
            continue
        }
        dict set old_cone [$driver getName] 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend stack [$input getNet]
            }
        }
    }
}
puts "eco: [llength $endpoints] register inputs change, [dict size $old_cone] gates behind them"

# LOCK
# Fillers go, every other cell is locked, and only the new cells move in the legalization.
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# NEW CELLS
set new_names {}
foreach cell [dict get $patch cell] {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    odb::dbInst_create $block $master $name
    lappend new_names $name
}
foreach net [dict get $patch net] {
    odb::dbNet_create $block [lindex $net 0]
}

# A source is a net of the patch, an input port or an output pin of a register or macro.
proc source_net {source} {
    set block [ord::get_db_block]
    lassign $source kind name pin
    if {$kind eq "net"} {
        set net [$block findNet $name]
    } elseif {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
    } elseif {$kind eq "pin"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no instance $name"
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco_net_${name}_$pin"]
            $iterm connect $net
        }
    } else {
        error "eco: no rule for the source $source"
    }
    if {$net eq "NULL"} {
        error "eco: no net for $source"
    }
    touch $net
    return $net
}

foreach connection [dict get $patch connection] {
    lassign $connection name pin
    [[$block findInst $name] findITerm $pin] connect [source_net [lrange $connection 2 end]]
}

# REGISTER INPUTS
foreach endpoint $endpoints {
    lassign $endpoint iterm source
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $source]
}

# SWEEP
# A gate of the old cones whose outputs drive nothing is removed, until none is left.
set removed {}
set removed_nets {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name [dict keys $old_cone] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                touch [$iterm getNet]
                lappend nets [$iterm getNet]
            }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset ::touched_nets [$net getName]
                lappend removed_nets [$net getName]
                odb::dbNet_destroy $net
            }
        }
        set sweeping 1
    }
}
puts "eco: [llength $new_names] cells added, [llength $removed] cells removed"
set new_insts {}
set new_set [dict create]
foreach name $new_names {
    lappend new_insts [$block findInst $name]
    dict set new_set $name 1
}

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects, new ones once placed, and is legalized
# into the free sites nearest to it.
set placed [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
    set open 0
    foreach inst $new_insts {
        if {[dict exists $placed [$inst getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[$neighbour isPlaced] && (![dict exists $new_set [$neighbour getName]]
                        || [dict exists $placed [$neighbour getName]])} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            incr open
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {$open == 0} {
        break
    }
}
if {[dict size $placed] != [llength $new_insts]} {
    error "eco: [expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour"
}

# The new cells are spread by the global placer around the locked ones, from the start above, so that they
# do not crowd the flow unit's routing. Two free sites on each side leave their pins room among the frozen
# wires; without them the global route ended with 15 gcell edges over capacity beside u_bank3, with them 8.
set_placement_padding -instances $new_insts -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
global_placement -skip_initial_place -routability_driven -density $::env(ECO_DENSITY)
detailed_placement

# REPAIR
# Only the new cells and the nets whose pins changed may be repaired. The new cones can drive far more pins
# than the frozen nets they replace, so design repair always runs on them, and timing repair only when the
# changed paths miss.
estimate_parasitics -placement
set kept_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $new_set [$inst getName]] && ![$inst isBlock]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
repair_design
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]
puts [format "eco: placed setup %.1f hold %.1f" $setup $hold]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $build/reports/eco_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/reports/eco_place_hold.rpt
if {$setup < 0 || $hold < 0} {
    repair_timing -setup_margin 0 -hold_margin 10
}
foreach inst $kept_insts {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
detailed_placement

# Every cell that the ECO added, by the patch or by repair, has its nets routed again.
foreach inst [$block getInsts] {
    if {![dict exists $status [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
write_db $build/6_eco_place.odb

# GLOBAL ROUTE
# The touched nets keep their wires. The incremental global route gives them new guides and takes off the
# parts of their wires that the guides leave, such as the branches to pins that the sweep removed, and the
# detailed route goes on from the rest. Routed from nothing, they met the frozen wires in 5,909 places in the
# first pass, and the repair of those moved 2,110 untouched nets.
set touched_count 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        incr touched_count
    }
}
puts "eco: $touched_count nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "eco: global %s setup %.1f tns %.1f hold %.1f tns %.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# UNLOCK
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
write_db $build/6_eco_global.odb

# The cells that the ECO added and removed, and the nets that it routes: those whose pins changed, those of
# the new cells and those removed with the old cones. Every other signal net keeps its frozen wire unless the
# router moved it, which make eco-rerouted counts.
proc write_lists {} {
    set block [ord::get_db_block]
    set channel [open $::build/eco_cells.txt w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set new [expr {[dict exists $::new_set $name] || ![dict exists $::status $name]}]
        if {$new && ![string match FILLER* [[$inst getMaster] getName]]} {
            puts $channel "added $name [[$inst getMaster] getName]"
        }
    }
    foreach item $::removed {
        puts $channel "removed [join $item]"
    }
    close $channel
    set channel [open $::build/eco_nets.txt w]
    foreach name [lsort [concat [dict keys $::touched_nets] $::removed_nets]] {
        puts $channel $name
    }
    close $channel
}

# DETAILED ROUTE
# Every untouched net, clocks included, is routed first and gives way last, so that a conflict moves the
# touched net where it can. Without this, 2,083 untouched nets moved instead of 1,017.
set untouched {}
set frozen_length [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]] && [$net getWire] ne "NULL"} {
        lappend untouched [$net getName]
        dict set frozen_length [$net getName] [[$net getWire] getLength]
    }
}
proc route_touched {report} {
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 \
        -first_nets $::untouched
    set channel [open $report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations > 0} {
        write_db $::build/6_eco_failed.odb
        write_lists
        error "eco: $violations violations after detailed routing, see $report"
    }
}
route_touched $build/reports/eco_route_drc.rpt
puts "eco: 0 violations after detailed routing"

# REPAIR ON THE ROUTED LAYOUT
# The routed layout is extracted and repaired with the frozen cells and the untouched nets held, and the nets
# that the repair changes are routed again the same way. The timer sees extracted wires only once their SPEF is
# read back. Before that it still timed the global routes, on which two untouched nets that the router had
# lengthened met the slew limit, while sign-off read 0.329 ns against 0.32.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_extraction $build/6_eco_routed.spef
puts [format "eco: routed setup %.1f hold %.1f" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_routed_limits.rpt
foreach inst $kept_insts {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
set kept_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}

# An untouched net that breaks a slew or load limit is freed for design repair, because the limit counts for
# more than its frozen wire. Hold is aimed only 2 ps over zero, since the held paths outside the cone cannot
# be padded and the new cells' paths need no more.
set channel [open $build/reports/eco_routed_limits.rpt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
        if {[$net isDoNotTouch]} {
            puts "eco: [$net getName] freed for design repair at $pin_name"
            $net setDoNotTouch 0
            touch $net
        }
    }
}
close $channel

# An untouched net on a path that misses setup, whose wire the router lengthened, loses that wire and is
# routed again from its guide, because a held net leaves the repair nothing to change. The address of the
# descriptor banks (net564) once came back from the first route with 383 um of wire and 200 vias, 450 ps,
# against 213 um and 180 ps. Such a net keeps its pins, so it still counts as an untouched net whose wire
# changed.
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [lrange [get_property $end points] 1 end] {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_property $point pin]]]]
        if {$net eq "NULL" || ![dict exists $frozen_length [$net getName]] || [$net getWire] eq "NULL"} continue
        set length [[$net getWire] getLength]
        if {$length > [dict get $frozen_length [$net getName]]} {
            puts [format "eco: %s routed again, %.1f um against %.1f frozen" [$net getName] \
                [expr {$length / 1000.0}] [expr {[dict get $frozen_length [$net getName]] / 1000.0}]]
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup_margin $::env(ECO_ROUTED_MARGIN) -hold_margin 2
detailed_placement
foreach inst $kept_insts {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    } else {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion_repair.rpt
route_touched $build/reports/eco_route_drc.rpt
puts "eco: 0 violations after the routed repair"
read_extraction $build/6_eco_routed.spef
puts [format "eco: repaired setup %.1f hold %.1f" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_repaired_limits.rpt

# FILL
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL LAYOUT
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v
write_lists
