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
set core_x0 [[$block getCoreArea] xMin]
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
# The rows over the fabric pins get a pair of M5 straps at each end, clear of the pins. The slices cut them
# back to the bands.
dict for {index edges} $bands {
    set band_x0 [tcl::mathfunc::min {*}$edges]
    set band_x1 [tcl::mathfunc::max {*}$edges]
    foreach x [list [expr {$band_x0 + round(0.3 * $dbu)}] [expr {$band_x1 - round(0.612 * $dbu)}]] {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -number_of_straps 1 \
            -offset [expr {($x - $core_x0) / double($dbu)}]
    }
}

# The M8 straps stay narrower than 640 nm, because the stacked vias from M5 take their height, and M6 and M7
# may be no wider across their direction. Their pitch is that of the slices' outlines, and they lie clear of
# the ends of the slices' straps and of those cut by the in-flight macros, so that every stacked via is whole.
# A VDD and a VSS strap lie in each band beside the die edge.
add_pdn_stripe -grid core -layer M8 -width 0.62 -spacing 1.54 -pitch 4.32 -offset 1.24 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias from M5 to M8 pass V6, whose cuts must stand 45 nm apart, and the vias from M8 to M9 need
# a wider pitch than pdngen's own.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice's supply pins are its M5 straps, joined from the M8 straps that pass over it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells wqs_slice
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

# IN-FLIGHT MACROS
# Their supply pins are M4 bars across the macro, so M5 straps over each macro join them to M8.
define_pdn_grid -name inflight -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid inflight -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid inflight -layers {M4 M5}
add_pdn_connect -grid inflight -layers {M5 M8} -cut_pitch 0.078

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
