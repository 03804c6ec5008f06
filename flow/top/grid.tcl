source flow/top/design.tcl
load_stage $build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE EXTENT
# The rows mark the spine, where the top's own cells stand.
set spine_x0 1e12
set spine_x1 -1e12
set spine_y0 1e12
set spine_y1 -1e12
set bands [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[regexp {^fabric_band_(\d+)_} [$row getName] -> index]} {
        dict lappend bands $index [$box xMin] [$box xMax]
        continue
    }
    set spine_x0 [expr {min($spine_x0, [$box xMin])}]
    set spine_x1 [expr {max($spine_x1, [$box xMax])}]
    set spine_y0 [expr {min($spine_y0, [$box yMin])}]
    set spine_y1 [expr {max($spine_y1, [$box yMax])}]
}
set core_box [$block getCoreArea]
set core_x0 [$core_box xMin]
set spine_offset [expr {($spine_x0 - $core_x0) / double($dbu)}]
set spine_width [expr {($spine_x1 - $spine_x0) / double($dbu)}]

# CORE GRID
# Rails on M1 and M2 rise to M5 straps in the spine alone, so that the fabric wires cross the channel on M5
# unhindered. M8 and M9 carry the supply over the whole die and reach the slices' M5 pins from above.
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$spine_offset + 0.3}] -number_of_straps [expr {int(ceil($spine_width / $strap_pitch - 0.01))}]

# FABRIC BANDS
# The rows over the fabric pins get a pair of M5 straps at each end and one on each side of the pin group,
# which fills every M5 track between them. The rails between two pairs are then at most 12.4 um long.
# The slices cut the straps back to the bands.
dict for {index edges} $bands {
    set band_x0 [tcl::mathfunc::min {*}$edges]
    set band_x1 [tcl::mathfunc::max {*}$edges]
    set pin_x0 $band_x1
    set pin_x1 $band_x0
    foreach term [$block getBTerms] {
        if {![string match fabric_* [$term getName]]} continue
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            if {[$box xMin] > $band_x0 && [$box xMax] < $band_x1} {
                set pin_x0 [expr {min($pin_x0, [$box xMin])}]
                set pin_x1 [expr {max($pin_x1, [$box xMax])}]
            }
        }
    }
    set band_straps [list [expr {$band_x0 + round(0.3 * $dbu)}] [expr {$pin_x0 - round(0.5 * $dbu)}] \
        [expr {$pin_x1 + round(0.2 * $dbu)}] [expr {$band_x1 - round(0.612 * $dbu)}]]
    foreach x $band_straps {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -number_of_straps 1 \
            -offset [expr {($x - [$core_box xMin]) / double($dbu)}]
    }
}

# M8
# PSM takes a slice's current in at the middle of each of its M5 pins, so each rail needs a stacked via
# close above and below that line. The deck asks 1 um between two M8 shapes once either has an edge of 1 um
# or more (M8.S.8), which every strap has. Straps of 0.58 um every 1.62 um, VSS and VDD in turn, leave
# 1.04 um between them and stand 0.81 um either side of the pins' middle line, so each rail has a via 0.81 um
# and 2.43 um from it. Twice the pitch is a step of the slices' outline, so both rows of slices see the same
# straps, and the pins' ends, 42.13 um from the middle, stay 0.5 um clear of the straps beside them, so every
# stacked via is whole. At 0.58 um the stacked vias from M5 stay within the 640 nm that M6 and M7 allow
# across their direction.
set pin_y0 1e12
set pin_y1 -1e12
foreach mterm [[[ord::get_db] findMaster wqs_slice] getMTerms] {
    if {[$mterm getSigType] ne "POWER"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_y0 [expr {min($pin_y0, [$box yMin])}]
            set pin_y1 [expr {max($pin_y1, [$box yMax])}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wqs_slice"} {
        set pin_middle [expr {([[$inst getBBox] yMin] + ($pin_y0 + $pin_y1) / 2.0) / $dbu}]
        break
    }
}
set m8_offset [expr {fmod($pin_middle - 0.81 - [$core_box yMin] / double($dbu), 3.24)}]
add_pdn_stripe -grid core -layer M8 -width 0.58 -spacing 1.04 -pitch 3.24 -offset $m8_offset -starts_with GROUND \
    -extend_to_boundary

# M9
# The chip's bumps sit on a 25 um grid centred on the die, VDD on even columns and rows, VSS on odd ones,
# with 16 um pads (Top floorplan, section Power grid). A 10 um pitch puts two straps of the bump's own net
# under each pad, 5 um either side of its centre. Straps of 3.8 um leave the 1.2 um that wide M9 needs.
set bump_site 25.0
set bump_pad 16.0
set die_box [$block getDieArea]
set die_width [expr {[$die_box dx] / double($dbu)}]
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_site + 1e-9)) + 1}]
set first_column [expr {[$die_box xMin] / double($dbu) + ($die_width - ($bump_columns - 1) * $bump_site) / 2}]
set m9_offset [expr {fmod($first_column + 5.0 - [$core_box xMin] / double($dbu), 10.0)}]
add_pdn_stripe -grid core -layer M9 -width 3.8 -spacing 1.2 -pitch 10.0 -offset $m9_offset -starts_with POWER \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias from M5 to M8 pass V6, whose cuts must stand 45 nm apart, and seven rows keep V6 and V7
# in line. The vias from M8 to M9 need a wider pitch than pdngen's own.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice's supply pins are its M5 straps, joined from the M8 straps that pass over it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells wqs_slice
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# IN-FLIGHT MACROS
# Their supply pins are M4 bars across the macro, so M5 straps over each macro join them to M8.
define_pdn_grid -name inflight -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid inflight -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid inflight -layers {M4 M5}
add_pdn_connect -grid inflight -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# The spine's straps stop at the slices' edges, clear of the client pins on the south edge.
set core [$block getCoreArea]
set clearance [expr {round(0.2 * $dbu)}]
set spine_ends [list \
    [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        $spine_x0 [$core yMin] $spine_x1 [expr {$spine_y0 - $clearance}]] \
    [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        $spine_x0 [expr {$spine_y1 + $clearance}] $spine_x1 [$core yMax]]]
pdngen
foreach obstruction $spine_ends {
    odb::dbObstruction_destroy $obstruction
}

# SCAN FLOPS
scan_swap_flops scan_en
global_connect

# CHECKPOINT
write_db $build/2_2_grid.odb
write_def $build/2_2_grid.def
