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
