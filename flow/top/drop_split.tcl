# Static drop of one rail of the routed top or slice with some layers made ideal, to split its drop by
# layer. It reads the DEF, the instance powers and the feed table that sign-off used, and writes the
# solver's voltages per instance. SPLIT_IDEAL lists the layers whose resistance is set close to zero.
source flow/kit.tcl

foreach lef $kit_lef_files {
    read_lef $lef
}
if {$::env(SPLIT_LEVEL) eq "top"} {
    read_lef [macro_lef_file fakeregfile_64x64]
    read_lef $::env(SLICE_VIEWS)/wqs_slice.lef
} else {
    read_lef [macro_lef_file fakeram_256x64]
    read_lef [macro_lef_file fakeregfile_128x64]
}
read_def $::env(SPLIT_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(SPLIT_NET)]

# LAYER RESISTANCES
# Ohm per square or per cut, as the sign-off's IR analysis takes them (Top floorplan, section Power grid).
set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
    if {$layer in $::env(SPLIT_IDEAL)} {
        set value 1e-6
    }
    [$tech findLayer $layer] setResistance $value
}

# SUPPLIES AND LOADS
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
# The power table names instances without the DEF's escapes.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set powers [open $::env(SPLIT_POWERS)]
set loaded 0
while {[gets $powers line] >= 0} {
    lassign [split $line "\t"] name watts
    if {![dict exists $instances $name]} {
        puts stderr "drop_split: no instance $name"
        exit 1
    }
    set inst [dict get $instances $name]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    incr loaded
}
close $powers
puts "drop_split: $loaded instance powers"

# FEED
# The solver feeds a net at its pins, so the level's own supply pins become plain wires and a new pin holds
# one box at each feed point of the table.
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set term [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $term]
lassign $::env(SPLIT_HALF) half_x half_y
set half_x [expr {round($half_x * $dbu)}]
set half_y [expr {round($half_y * $dbu)}]
set table [open $::env(SPLIT_SOURCES)]
set inside 0
set points 0
while {[gets $table line] >= 0} {
    if {[regexp "^sources\\.$::env(SPLIT_NET) = \\\[" $line]} {
        set inside 1
        continue
    }
    if {$inside && [string match {]*} [string trim $line]]} {
        set inside 0
    }
    if {!$inside} {
        continue
    }
    foreach {match layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $line] {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half_x}] [expr {$y - $half_y}] \
            [expr {$x + $half_x}] [expr {$y + $half_y}]
        incr points
    }
}
close $table
if {$points == 0} {
    puts stderr "drop_split: no $::env(SPLIT_NET) points in $::env(SPLIT_SOURCES)"
    exit 1
}
$pin setPlacementStatus FIRM
puts "drop_split: $points feed points on $::env(SPLIT_NET), ideal: $::env(SPLIT_IDEAL)"

analyze_power_grid -net $::env(SPLIT_NET) -voltage_file $::env(SPLIT_OUT)
