source flow/top/design.tcl

read_verilog $build/1_synth/wqs_top.v
link_design wqs_top
read_sdc constraints/wqs_top.sdc
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Slices and macros are placed on steps of 0.432 um in x and 2.16 um in y, which keeps the sites and the M1
# to M5 tracks of every copy in step with those of the top.
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# AREA OF THE TOP
# Flops count as their scan twins, which replace them right after the floorplan.
set tap_master [$db findMaster $kit_tap_cell]
set site [$tap_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "wqs_slice"} {
        continue
    }
    set twin [$db findMaster [regsub {^DFFHQNx} [$master getName] SDFHx]]
    if {$twin ne "NULL" && $twin ne $master} {
        set master $twin
        incr flop_count
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
set step_x 0.432
set step_y 2.16
set utilization 0.52

set slice_master [$db findMaster wqs_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set edge [snap_up 4.0 $step_x]
set channel [snap_down 12.0 $step_y]
set spine_height [expr {2 * $slice_height + $channel}]
set spine_width [snap_up [expr {($cell_area + $macro_area) / $utilization / $spine_height}] $step_x]

set spine_x0 [snap_up [expr {$edge + $slice_width}] $step_x]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set north_y [snap_up [expr {$edge + $slice_height + $channel}] $step_y]
# One step more on the east side, where place_macro moves the mirrored copies onto the tracks.
set die_width [expr {$spine_x1 + $slice_width + $edge + $step_x}]
set die_height [expr {$north_y + $slice_height + $edge}]
set die_width [snap_up $die_width $site_width]
set die_height [snap_up $die_height $row_height]

puts [format "top area: %.0f um2 of cells (%d scan flops), %.0f um2 of macros" $cell_area $flop_count $macro_area]
puts [format "spine: %.3f x %.3f um, die %.3f x %.3f um" $spine_width $spine_height $die_width $die_height]

# The core reaches to within a row of the die edge, so that the bands between the slices and the die edge
# can hold the fabric ports' buffers.
set core_margin 0.27
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# SLICES
# The master's spine side is its east edge, so the east column is mirrored about the y axis and north stays
# north.
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wqs_slice"} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set slices $index $inst
    }
}
if {[lsort [dict keys $slices]] ne {0 1 2 3}} {
    error "expected four slices numbered 0 to 3, found [dict keys $slices]"
}

dict for {index inst} $slices {
    set east [expr {$index % 2}]
    set south [expr {$index / 2}]
    set x [expr {$east ? $spine_x1 : $edge}]
    set y [expr {$south ? $edge : $north_y}]
    set orient [expr {$east ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# IN-FLIGHT MACROS
# Each macro faces its slice's link pins across the slice's X1 and X2 logic, level with the middle of those
# pins. The west and east macros of a row stand back to back on the centre line of the spine, with their pins
# toward their own slices, so the pins along the slices' edges stay open to the top's wires.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    if {![regexp {(\d)} [$inst getName] -> index] || ![dict exists $slices $index]} {
        error "no slice number in the in-flight macro [$inst getName]"
    }
    if {[dict exists $macros $index]} {
        error "two in-flight macros for slice $index"
    }
    dict set macros $index $inst
}
if {[lsort [dict keys $macros]] ne {0 1 2 3}} {
    error "expected four in-flight macros, found [dict keys $macros]"
}

set macro_master [$db findMaster fakeregfile_64x64]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set spine_middle [snap_down [expr {($spine_x0 + $spine_x1) / 2}] $step_x]

dict for {index inst} $macros {
    set slice [dict get $slices $index]
    set link_sum 0.0
    set link_count 0
    foreach iterm [$slice getITerms] {
        if {[string match link_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set link_sum [expr {$link_sum + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            incr link_count
        }
    }
    set y [snap_down [expr {$link_sum / $link_count - $macro_height / 2}] $step_y]
    set y [expr {min(max($y, $edge), $die_height - $edge - $macro_height)}]
    if {$index % 2} {
        set x $spine_middle
        set orient MY
    } else {
        set x [snap_down [expr {$spine_middle - $macro_width}] $step_x]
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ROWS
# Top cells belong in the spine, so the rows that initialize_floorplan laid across the core are cut back to it,
# and the spine keeps the height for which its width was sized.
# Beside the die edge, short rows over each slice's fabric pins take the buffers of the fabric ports, two rows
# clear of the slice.
set core_x0 [[$block getCoreArea] xMin]
set core_x1 [[$block getCoreArea] xMax]
set first_site [expr {round(($spine_x0 - [microns $core_x0]) / $site_width)}]
set site_count [expr {int(floor($spine_width / $site_width))}]
set spine_y0 [expr {round($edge * [$block getDbUnitsPerMicron])}]
set spine_y1 [expr {round(($die_height - $edge) * [$block getDbUnitsPerMicron])}]
set band_margin 6.0
set band_gap [expr {2 * $row_height}]

set bands {}
dict for {index slice} $slices {
    set south [expr {$index / 2}]
    set port_side [expr {$south ? "fabric_s*" : "fabric_n*"}]
    set pin_x0 1e12
    set pin_x1 -1e12
    foreach iterm [$slice getITerms] {
        if {[string match $port_side [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set pin_x0 [expr {min($pin_x0, [$box xMin])}]
            set pin_x1 [expr {max($pin_x1, [$box xMax])}]
        }
    }
    set band_x0 [expr {max($core_x0, $pin_x0 - round($band_margin * [$block getDbUnitsPerMicron]))}]
    set band_x1 [expr {min($core_x1, $pin_x1 + round($band_margin * [$block getDbUnitsPerMicron]))}]
    set band_x0 [expr {$core_x0 + (($band_x0 - $core_x0) / [$site getWidth]) * [$site getWidth]}]
    set band_sites [expr {($band_x1 - $band_x0) / [$site getWidth]}]
    set slice_box [$slice getBBox]
    if {$south} {
        set band_y0 [[$block getCoreArea] yMin]
        set band_y1 [expr {[$slice_box yMin] - round($band_gap * [$block getDbUnitsPerMicron])}]
    } else {
        set band_y0 [expr {[$slice_box yMax] + round($band_gap * [$block getDbUnitsPerMicron])}]
        set band_y1 [[$block getCoreArea] yMax]
    }
    lappend bands [list $index $band_x0 $band_sites $band_y0 $band_y1]
}

foreach row [$block getRows] {
    set name [$row getName]
    lassign [$row getOrigin] - y
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$y >= $spine_y0 && $y + [$site getHeight] <= $spine_y1} {
        set x [expr {$core_x0 + $first_site * [$site getWidth]}]
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $site_count [$site getWidth]
    }
    foreach band $bands {
        lassign $band index band_x0 band_sites band_y0 band_y1
        if {$y >= $band_y0 && $y + [$site getHeight] <= $band_y1} {
            odb::dbRow_create $block fabric_band_${index}_$name $site $band_x0 $y $orient HORIZONTAL \
                $band_sites [$site getWidth]
        }
    }
}
foreach band $bands {
    lassign $band index band_x0 band_sites band_y0 band_y1
    puts [format "fabric band of u_slice%d: x %.3f to %.3f um, y %.3f to %.3f um" $index [microns $band_x0] \
        [microns [expr {$band_x0 + $band_sites * [$site getWidth]}]] [microns $band_y0] [microns $band_y1]]
}

# CLIENT PINS
# Ports 0, 1, 4 and 5 take the west half and 2, 3, 6 and 7 the east half, beside the slices that serve them in
# the workload. Each port has a window on M5 within the spine and a wider one on M7 over the south slices, and
# its first pins take the M5 window.
set port_order {0 1 4 5 2 3 6 7}
set client_pins [dict create]
foreach port $port_order {
    set pins [list "client_req_valid\[$port\]"]
    for {set bit 0} {$bit < 96} {incr bit} {
        lappend pins "client_req_data\[[expr {96 * $port + $bit}]\]"
    }
    lappend pins "client_req_credit\[$port\]" "client_rsp_valid\[$port\]"
    for {set bit 0} {$bit < 80} {incr bit} {
        lappend pins "client_rsp_data\[[expr {80 * $port + $bit}]\]"
    }
    lappend pins "client_rsp_credit\[$port\]"
    dict set client_pins $port $pins
}
set pins_per_port [llength [dict get $client_pins 0]]

set misc_pins {}
foreach index {0 2} {
    for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
        lappend misc_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
}
lappend misc_pins {scan_in[16]} {scan_out[16]} {scan_in[17]} {scan_out[17]}
lappend misc_pins rst_n clk scan_en
lappend misc_pins {scan_in[18]} {scan_out[18]} {scan_in[19]} {scan_out[19]}
foreach index {1 3} {
    for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
        lappend misc_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
}

set m5_pitch [expr {2 * 0.048}]
set m7_pitch [expr {2 * 0.064}]
set m5_margin 1.08
set m5_low [expr {$spine_x0 + $m5_margin}]
set m5_span [expr {$spine_width - 2 * $m5_margin}]
set m5_slots [expr {int(floor($m5_span / $m5_pitch))}]
set m5_per_port [expr {min($pins_per_port, ($m5_slots - [llength $misc_pins]) / 8)}]
set m7_per_port [expr {$pins_per_port - $m5_per_port}]

set client_span 140.0
set spine_center [expr {($spine_x0 + $spine_x1) / 2}]
if {$client_span / (8 * $m7_per_port) < $m7_pitch} {
    error "client pins do not fit: $m7_per_port a port on M7 over $client_span um"
}

set m5_order {}
set m7_order {}
foreach port $port_order {
    set pins [dict get $client_pins $port]
    if {$port == [lindex $port_order 4]} {
        set m5_order [concat $m5_order $misc_pins]
    }
    set m5_order [concat $m5_order [lrange $pins 0 [expr {$m5_per_port - 1}]]]
    set m7_order [concat $m7_order [lrange $pins $m5_per_port end]]
}

# Pins are spread evenly and place_pin puts each on the nearest free track, which it reports for every pin.
suppress_message PPL 70

set step [expr {$m5_span / [llength $m5_order]}]
set x [expr {$m5_low + $step / 2}]
foreach pin $m5_order {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
}

set step [expr {$client_span / [llength $m7_order]}]
set x [expr {$spine_center - $client_span / 2 + $step / 2}]
foreach pin $m7_order {
    place_pin -pin_name $pin -layer M7 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
}

# FABRIC PINS
# Each fabric pin of the top lies straight above a north slice's fabric_n pin or straight below a south
# slice's fabric_s pin, on the same layer.
dict for {index slice} $slices {
    foreach iterm [$slice getITerms] {
        set name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![string match fabric_* $name] || $net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set box [$iterm getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [expr {[string match fabric_n* $name] ? $die_height : 0}]
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
            place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] is not placed"
    }
}

# TAPS
tapcell -distance 25 \
    -tapcell_master [$tap_master getName] \
    -endcap_master [$tap_master getName] \
    -halo_width_x 2 \
    -halo_width_y 2

# CHECKPOINT
write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
