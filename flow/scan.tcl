# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold. Both store the inverse of D on QN, so only SE
# and SI are new. The scan flop keeps the old instance name, so that registers still pair with the RTL.
proc scan_swap_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan_swap_flops: no scan flop for $master_name"
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        incr swapped
    }
    if {$swapped == 0} {
        error "scan_swap_flops: no flop found to swap"
    }
    puts "scan_swap_flops: $swapped flops now have scan"
    return $swapped
}

# CHAIN STITCHING
# Flops are taken in a serpentine over horizontal bands and cut into equal chains, numbered on the ports from
# first_chain. SDFH has only QN, so each flop inverts the shifted bit; the test patterns allow for that.
proc scan_stitch {chains band_um in_port out_port {first_chain 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set band [expr {round($band_um * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan_stitch: [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    if {$count < $chains} {
        error "scan_stitch: $count scan flops for $chains chains"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]

        set bit [expr {$first_chain + $chain}]
        set in_term [$block findBTerm "$in_port\[$bit\]"]
        if {$in_term eq "NULL"} {
            error "scan_stitch: no port $in_port\[$bit\]"
        }
        set source_net [$in_term getNet]
        if {$source_net eq "NULL"} {
            set source_net [odb::dbNet_create $block "$in_port\[$bit\]"]
            $in_term connect $source_net
        }
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $flops $index 3]
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $source_net
            set source_net [[$inst findITerm QN] getNet]
            if {$source_net eq "NULL"} {
                set source_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $source_net
            }
        }

        # The RTL ties the chain output low. Its tie logic goes, and the port takes the last flop's QN.
        set out_term [$block findBTerm "$out_port\[$bit\]"]
        if {$out_term eq "NULL"} {
            error "scan_stitch: no port $out_port\[$bit\]"
        }
        set old_net [$out_term getNet]
        $out_term disconnect
        if {$old_net ne "NULL"} {
            scan_remove_unread $old_net
        }
        $out_term connect $source_net
        puts "scan_stitch: chain $bit has [expr {$last - $first + 1}] flops"
    }
    return $count
}

# A net that nothing reads goes, and so does its driver once none of the driver's outputs is read.
proc scan_remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set read 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set read 1
            } else {
                lappend inputs $other
            }
        }
        if {!$read} {
            odb::dbInst_destroy $inst
            foreach other $inputs {
                scan_remove_unread $other
            }
        }
    }
}

# CHAIN WALK
# From a net, through buffers and inverter pairs from repair, to the scan inputs and ports that it reaches.
proc scan_reach {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list SI $iterm]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

# The flops of one chain in order, and the net at the first scan input.
proc scan_chain {in_port out_port bit} {
    set block [ord::get_db_block]
    set out_name "$out_port\[$bit\]"
    set flops {}
    set head ""
    set net [[$block findBTerm "$in_port\[$bit\]"] getNet]
    while 1 {
        set next ""
        foreach found [scan_reach $net] {
            lassign $found kind term
            if {$kind eq "port" && [$term getName] eq $out_name} {
                set next port
            } elseif {$kind eq "SI"} {
                if {$next ne ""} {
                    error "scan_chain: chain $bit forks after [$net getName]"
                }
                set next $term
            }
        }
        if {$next eq ""} {
            error "scan_chain: chain $bit ends at [$net getName]"
        }
        if {$next eq "port"} {
            break
        }
        if {$head eq ""} {
            set head [$next getNet]
        }
        set inst [$next getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }

    return [list $flops $head]
}

# CHAIN ORDER BY CLOCK LEAF
# After the tree is built, every chain is stitched again through the flops of one leaf buffer at a time. The
# next leaf is the nearest one whose registers are clocked no later than those of the current leaf. A hop to a
# later leaf is charged penalty_um of wire, because its hold then needs buffers. The chains keep their ports,
# lengths and last flops. The path from a last flop to its scan_out port may share buffers with functional
# loads, so it is never moved.
proc scan_restitch {in_port out_port chains penalty_um {first_chain 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set penalty [expr {$penalty_um * $dbu}]

    set lengths {}
    set heads {}
    set tails {}
    set count 0
    set old_length 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [scan_chain $in_port $out_port [expr {$first_chain + $chain}]] flops head
        set previous ""
        foreach inst $flops {
            lassign [$inst getLocation] x y
            if {$previous ne ""} {
                set old_length [expr {$old_length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
        }
        lappend lengths [llength $flops]
        lappend heads $head
        lappend tails [lindex $flops end]
        incr count [llength $flops]
    }

    # Leaves with their registers, mean place and mean clock arrival
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $tails} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set leaf [$clock_net getName]
        lassign [$inst getLocation] x y
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
        dict lappend leaves $leaf [list $inst $x $y $arrival]
    }
    if {[dict size $leaves] == 0 || $count != [llength [concat {*}[dict values $leaves]]] + $chains} {
        error "scan_restitch: the chains hold $count flops, not every scan flop"
    }
    set centers [dict create]
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        set sum_arrival 0.0
        foreach member $members {
            lassign $member inst x y arrival
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set sum_arrival [expr {$sum_arrival + $arrival}]
        }
        set size [llength $members]
        dict set centers $leaf [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] [expr {$sum_arrival / $size}]]
    }

    # Leaf order, from the leaf nearest the lower left corner
    set open [dict keys $leaves]
    set current ""
    set best 0
    foreach leaf $open {
        lassign [dict get $centers $leaf] x y
        if {$current eq "" || $x + $y < $best} {
            set current $leaf
            set best [expr {$x + $y}]
        }
    }
    set order [list $current]
    set open [lsearch -all -inline -not -exact $open $current]
    set late_hops 0
    while {[llength $open]} {
        lassign [dict get $centers $current] cx cy carrival
        set next ""
        set best 0
        foreach leaf $open {
            lassign [dict get $centers $leaf] x y arrival
            set cost [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$arrival > $carrival} {
                set cost [expr {$cost + $penalty}]
            }
            if {$next eq "" || $cost < $best} {
                set next $leaf
                set best $cost
            }
        }
        if {[lindex [dict get $centers $next] 2] > $carrival} {
            incr late_hops
        }
        lappend order $next
        set open [lsearch -all -inline -not -exact $open $next]
        set current $next
    }

    # Flops of a leaf, nearest first from where the chain enters it
    set flops {}
    set px 0
    set py 0
    foreach leaf $order {
        set members [dict get $leaves $leaf]
        while {[llength $members]} {
            set pick 0
            set best -1
            set index 0
            foreach member $members {
                lassign $member inst x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best < 0 || $distance < $best} {
                    set pick $index
                    set best $distance
                }
                incr index
            }
            lassign [lindex $members $pick] inst px py
            lappend flops $inst
            set members [lreplace $members $pick $pick]
        }
    }

    # Old scan nets, then every scan input taken off
    set old_nets {}
    foreach inst [concat $flops $tails] {
        set scan_in [$inst findITerm SI]
        set net [$scan_in getNet]
        if {$net ne "NULL"} {
            lappend old_nets $net
        }
        $scan_in disconnect
    }

    # New chains, cut at the old lengths
    set index 0
    set length 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set source_net [lindex $heads $chain]
        set chain_length [lindex $lengths $chain]
        for {set step 0} {$step < $chain_length} {incr step} {
            if {$step == $chain_length - 1} {
                set inst [lindex $tails $chain]
            } else {
                set inst [lindex $flops $index]
                incr index
            }
            [$inst findITerm SI] connect $source_net
            if {$step > 0} {
                lassign [$inst getLocation] x y
                set length [expr {$length + abs($x - $px) + abs($y - $py)}]
            }
            lassign [$inst getLocation] px py
            set source_net [[$inst findITerm QN] getNet]
            if {$source_net eq "NULL"} {
                set source_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $source_net
            }
        }
    }

    # Buffers that fed only scan inputs go
    set removed 0
    foreach net [lsort -unique $old_nets] {
        incr removed [scan_remove_buffers $net]
    }
    puts [format "scan_restitch: %d flops on %d leaves, %d hops to a later leaf, %d buffers removed, hops %.0f um, before %.0f um" \
        $count [dict size $leaves] $late_hops $removed [expr {double($length) / $dbu}] [expr {double($old_length) / $dbu}]]
}

# A buffer or inverter whose output nothing reads goes, and so does the one before it once that is unread too.
proc scan_remove_buffers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        return 0
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
        return 1
    }
    return [expr {1 + [scan_remove_buffers $input]}]
}
