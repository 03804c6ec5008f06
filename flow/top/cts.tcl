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
# Ports whose nets reach only buffers already are held apart.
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
buffer_ports
if {[llength $held_nets]} {
    unset_dont_touch [get_nets $held_nets]
}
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
# Each memory gets a buffer of its own for its two clock pins, placed at the pins and fed from the net that
# feeds the nearest leaf buffer. Each feed net takes one memory only.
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
        if {[[$leaf findITerm A] getNet] in $feeds} {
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
    set feed [[$nearest findITerm A] getNet]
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
# timing. Each slice clock pin is therefore delayed by buffers until the mean of its registers lies within half
# a buffer of the mean of the top's registers at SS.
set channel [open $slice_views/wqs_slice_slow_clock.txt]
set slice_register_mean [string trim [read $channel]]
close $channel
set top_register_mean [mean_clock_arrival clk slow]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set clock_pin [get_pins $slice/clk]
    set step 0.0
    for {set count 0} {$count < 8} {incr count} {
        set arrival [get_property $clock_pin arrival_max_rise]
        set gap [expr {$top_register_mean - $arrival - $slice_register_mean}]
        if {$gap < $step / 2 || ($count == 0 && $gap < 10)} {
            break
        }
        set pin_box [[[$block findInst $slice] findITerm clk] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDefUnits]}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDefUnits]}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin -location [list $x $y] \
            -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
        estimate_parasitics -placement
        set step [expr {[get_property $clock_pin arrival_max_rise] - $arrival}]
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

# REPAIR
# Setup at the slow corner and hold at the fast one, with 10 ps of hold kept in hand for the routes to come.
repair_timing -setup_margin 0 -hold_margin 10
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
