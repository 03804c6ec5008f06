source flow/kit.tcl
source flow/scan.tcl
set build $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)
set sdc constraints/wqs_top.sdc

# DESIGN
# Repair sees the slow corner for setup and the fast one for hold. Each slice brings its own view for each
# corner, the in-flight memories one view for both.
define_corners slow fast
read_db $build/3_2_detail_place.odb
foreach lib $kit_lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_liberty -corner slow [macro_lib_file fakeregfile_64x64]
read_liberty -corner fast [macro_lib_file fakeregfile_64x64]
read_liberty -corner slow $slice_views/wqs_slice_slow.lib
read_liberty -corner fast $slice_views/wqs_slice_fast.lib
read_sdc $sdc
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $kit_dont_use

# The tree runs on M4 to M7 in the spine, so its wires are estimated as M5.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every port gets a buffer of its own ahead of the tree, so that the tree and the repairs after it see the
# buffers in their places. A fabric port's buffer lands in the band of rows between its slice and the die edge.
# Ports whose nets reach only buffers already are held apart. The buffers are LVT, because an input's buffer
# is part of its hold path and an output's path is short.
set block [ord::get_db_block]
set held_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {$buffered} {
        lappend held_nets [$net getName]
    }
}
puts "cts: [llength $held_nets] port nets reach only buffers and get no port buffer"
if {[llength $held_nets]} {
    set_dont_touch [get_nets $held_nets]
}
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
if {[llength $held_nets]} {
    unset_dont_touch [get_nets $held_nets]
}

# CLIENT INPUT DELAY
# A client input has a minimum delay of 0 and reaches the four entries of its port's request FIFO, each
# through its own reset gate, so its hold is short on every entry while its setup has hundreds of ps in hand.
# Its port buffer becomes the kit's largest delay cell, which gives the four entries about 24 ps more at FF
# for no extra cell. Later repairs keep these cells as they are.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set delay_cells {}
foreach bterm [$block getBTerms] {
    if {![string match client_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            $inst swapMaster $delay_cell
            lappend delay_cells [$inst getName]
        }
    }
}
set_dont_touch [get_cells $delay_cells]
puts "cts: [llength $delay_cells] client input buffers are delay cells"
detailed_placement

# FABRIC PORTS
# The nets from the slices' fabric pins through the port buffers to the top's pins are held out of every later
# repair, and the database keeps them so. Their hold is met by the slice's clock-to-output, and a chain of six
# hold buffers that repair at global route put on fabric_s_data[58] took 150 ps of the slice's port budget.
set fabric_nets {}
foreach bterm [$block getBTerms] {
    if {![string match fabric_* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
                lappend fabric_nets [[$pin getNet] getName]
            }
        }
    }
}
set fabric_nets [lsort -unique $fabric_nets]
set_dont_touch [get_nets $fabric_nets]
puts "cts: [llength $fabric_nets] fabric port nets held out of repair"

# MEMORY CLOCK PINS
# The slices stay on the clock net, and the tree balances them by the insertion delay of their views. The
# in-flight memories would get a branch of their own, clocked well ahead of the registers, so their clock pins
# are taken off the net and hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_64x64"} {
        lappend memory_pins $iterm
    }
}
foreach iterm $memory_pins {
    $iterm disconnect
}
puts "cts: [llength $memory_pins] memory clock pins taken off the clock net"

# CLOCK TREE
clock_tree_synthesis {*}$::env(CTS_ARGS)
report_cts

# LEAF BUFFERS
# The tree is walked from the clock port through its buffers and inverters. A leaf drives registers.
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set next [[$inst findITerm Y] getNet]
        foreach load [$next getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
        lappend pending $next
    }
}
puts "cts: [llength $leaves] leaf buffers"

# MEMORY CLOCK BRANCHES
# Each memory gets a buffer of its own for its two clock pins, placed at the pins and fed from the net two
# stages above the nearest leaf buffer's input, which clocks the memory about two buffer stages ahead of the
# registers, 46 ps at SS. A memory input needs 50 ps of hold, and its setup keeps over 170 ps at SS. Each feed
# net takes one memory only.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The net a given number of buffer stages above a leaf buffer's input, or nothing above the root. A buffer
# fed from one stage above is clocked with the leaf.
proc feed_above {leaf stages} {
    set net [[$leaf findITerm A] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set memories {}
foreach iterm $memory_pins {
    dict lappend memories [$iterm getInst] $iterm
}
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feeds {}
dict for {memory pins} $memories {
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        set feed [feed_above $leaf 2]
        if {$feed eq "" || $feed in $feeds} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {![string match BUF* [[$nearest getMaster] getName]]} {
        error "cts: the leaf [$nearest getName] near [$memory getName] inverts"
    }
    set feed [feed_above $nearest 2]
    lappend feeds $feed
    set name [string map {.u_macro {}} [$memory getName]]
    set buffer [odb::dbInst_create $block $memory_buffer ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    puts "cts: [$memory getName] hangs on [$feed getName] beside [$nearest getName]"
}
global_connect
detailed_placement

# CLIENT PORT CLOCK
# A client request input has a minimum delay of 0 from the mean clock arrival, and the timer credits no common
# clock path between that reference register and the port registers, so the whole early and late derate of the
# tree counts against their hold, about 24 ps at FF. The port registers stand behind one clock gate for each
# request FIFO entry. The gates of each port get a clock buffer of their own, fed from the net one stage above
# their leaf buffer's input, which clocks the port registers a buffer stage ahead of the other registers: about
# 11 ps at FF and 16 ps at SS ahead of the mean, inside the 55 ps window at every corner.
proc hang_gates {pattern prefix stages} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> group]} {
            dict lappend groups $group $inst
        }
    }
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    dict for {group gates} $groups {
        set leaf [net_driver [[[lindex $gates 0] findITerm CLK] getNet]]
        set feed [feed_above $leaf $stages]
        if {$feed eq ""} {
            error "cts: the tree above [$leaf getName] has fewer than $stages stages"
        }
        set x 0
        set y 0
        foreach gate $gates {
            lassign [$gate getLocation] gate_x gate_y
            incr x $gate_x
            incr y $gate_y
        }
        set buffer [odb::dbInst_create $block $master ${prefix}_${group}_clock_buffer]
        set net [odb::dbNet_create $block ${prefix}_${group}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach gate $gates {
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
        }
        $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells [$buffer getName]]
        puts "cts: $prefix $group: [llength $gates] clock gates on a buffer fed from [$feed getName]"
    }
}

hang_gates {^client\[(\d+)\]\.u_client_port\.entry\[\d+\]\.u_clock_gate\.u_cell$} client 1
global_connect
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival of the registers' clock.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast
foreach corner {slow fast} {
    puts [format "cts: %s register clock mean %.1f" $corner [mean_clock_arrival clk $corner]]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        report_arrival -scene $corner -digits 1 [get_pins $slice/clk]
    }
    foreach iterm $memory_pins {
        report_arrival -scene $corner -digits 1 [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SLICE CLOCK BALANCE
# The tree balances a slice by the latest register of its timing view, but the slice's budgets count from the
# mean of its registers, about 40 ps earlier at SS, which left the fabric inputs 12 ps over their budget in flat
# timing. Each slice clock pin is therefore delayed by buffers, one at a time and each of the size that comes
# closest, until no buffer brings the mean of its registers nearer the mean of the top's registers at SS.
set channel [open $slice_views/wqs_slice_slow_clock.txt]
set slice_register_mean [string trim [read $channel]]
close $channel
set top_register_mean [mean_clock_arrival clk slow]
proc remove_clock_delay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set clock_pin [get_pins $slice/clk]
    set pin_box [[[$block findInst $slice] findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDefUnits]}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDefUnits]}]
    for {set count 0} {$count < 8} {incr count} {
        set gap [expr {$top_register_mean - [get_property $clock_pin arrival_max_rise] - $slice_register_mean}]
        set best ""
        foreach cell {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $clock_pin -location [list $x $y] \
                -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay]
            estimate_parasitics -placement
            set left [expr {$top_register_mean - [get_property $clock_pin arrival_max_rise] - $slice_register_mean}]
            remove_clock_delay [$block findInst [get_full_name $buffer]]
            estimate_parasitics -placement
            if {$best eq "" || abs($left) < $best_left} {
                set best $cell
                set best_left [expr {abs($left)}]
            }
        }
        if {$best_left >= abs($gap)} {
            break
        }
        insert_buffer -buffer_cell $best -load_pins $clock_pin -location [list $x $y] \
            -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
        estimate_parasitics -placement
    }
    puts [format "cts: %s clock delayed by %d buffers, registers %.1f from the top's mean at SS" $slice $count \
        [expr {[get_property $clock_pin arrival_max_rise] + $slice_register_mean - $top_register_mean}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by place before there was a tree. Hops between leaves then met hold mostly by luck of
# the arrivals, and the margin that repair keeps turned about a fifth of them into hold buffers. They are
# stitched again here, a leaf at a time, towards leaves clocked no later.
scan_restitch scan_in scan_out 4 20 16
estimate_parasitics -placement

# The tree before repair is kept for the hold budget.
write_db $build/4_0_tree.odb

# REPAIR
# Setup at the slow corner and hold at the fast one, with 10 ps of hold kept in hand for the routes to come.
# Hold repair alone may use the kit's delay cells, which give two to three times the delay of a buffer for
# each um2 and about ten times for each uW of leakage at FF. They are barred everywhere else with the rest of
# the xp sizes.
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
set_dont_use $kit_dont_use
detailed_placement
check_placement -verbose

# CHECKPOINT
write_db $build/4_cts.odb
write_def $build/4_cts.def

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach mode {flow func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc
    foreach corner {slow fast} {
        puts [format "cts: %s %s setup %.1f tns %.1f hold %.1f tns %.1f" $mode $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}
