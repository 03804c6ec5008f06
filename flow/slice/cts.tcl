source flow/kit.tcl
source flow/scan.tcl
set build $::env(BUILD_DIR)
set sdc constraints/wqs_slice.sdc

# DESIGN
# Repair sees the slow corner for setup and the fast one for hold. The memories have one view, read at both.
define_corners slow fast
read_db $build/3_place.odb
foreach lib $kit_lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner slow [macro_lib_file $master]
    read_liberty -corner fast [macro_lib_file $master]
}
read_sdc $sdc
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use

# The tree runs on M4 and M5, so its wires are estimated as M5 rather than by the kit's 51 ohm/um average.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a branch of their own, clocked well ahead of the registers. Their
# clock pins are taken off the clock net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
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

# MEMORY CLOCK BRANCHES
# Each memory gets a buffer of its own for its clock pins (25 fF each), placed at the pins and fed from the net
# that feeds the nearest leaf buffer. Each feed net takes one memory only. The bank pins lie 45 um from any leaf,
# and with all four banks on one net the memories were clocked 38 ps after the latest register.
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
    puts [format "cts: %s register clock mean %.1f" $corner [mean_clock_arrival clk $corner]]
    foreach iterm $memory_pins {
        report_arrival -scene $corner -digits 1 [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by place before there was a tree. Hops between leaves then met hold mostly by luck of
# the arrivals, and the margin that repair keeps turned about a fifth of them into hold buffers. They are
# stitched again here, a leaf at a time, towards leaves clocked no later.
scan_restitch scan_in scan_out 4 20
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
