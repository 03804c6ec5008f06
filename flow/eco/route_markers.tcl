source flow/kit.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ECO_REPORT) w]

# INPUTS
set touched [dict create]
set channel [open $::env(ECO_NETS)]
foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
        dict set touched $name 1
    }
}
close $channel

set new_cells [dict create]
set channel [open $::env(ECO_CELLS)]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "added"} {
        dict set new_cells [lindex $line 1] 1
    }
}
close $channel
if {[dict size $touched] == 0 || [dict size $new_cells] == 0} {
    error "route_markers: empty list of touched nets or new cells"
}

# Markers of the router's report: rule, layer, box in database units and the nets named.
set markers {}
set channel [open $::env(ECO_DRC)]
set rule ""
set nets {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> rule]} {
        set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+), ([-0-9.]+)\s*\) - \(\s*([-0-9.]+), ([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lappend markers [list $rule $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [lsort -unique $nets]]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*comment:} $line]} {
        error "route_markers: unparsed line '$line'"
    }
}
close $channel
puts $out "markers [llength $markers]"

# BY RULE AND LAYER
set by_rule [dict create]
foreach marker $markers {
    dict incr by_rule "[lindex $marker 0] on [lindex $marker 1]"
}
foreach key [lsort [dict keys $by_rule]] {
    puts $out [format "  %-28s %4d" $key [dict get $by_rule $key]]
}

# PLACES
# Markers less than 2 um apart form one place, and each place is studied in a window 2 um larger.
set reach [expr {2 * $dbu}]
set places {}
foreach marker $markers {
    lassign $marker rule layer x0 y0 x1 y1 nets
    set joined -1
    for {set i 0} {$i < [llength $places]} {incr i} {
        lassign [lindex $places $i] px0 py0 px1 py1
        if {$x0 <= $px1 + $reach && $x1 >= $px0 - $reach && $y0 <= $py1 + $reach && $y1 >= $py0 - $reach} {
            set joined $i
            break
        }
    }
    if {$joined < 0} {
        lappend places [list $x0 $y0 $x1 $y1 [list $marker]]
    } else {
        lassign [lindex $places $joined] px0 py0 px1 py1 members
        lappend members $marker
        lset places $joined [list [expr {min($x0, $px0)}] [expr {min($y0, $py0)}] [expr {max($x1, $px1)}] \
            [expr {max($y1, $py1)}] $members]
    }
}
set places [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 4]] - [llength [lindex $b 4]]}}}} $places]

# SHAPES
# Wires of every net whose box meets a window, kept by window and layer, for track use and access points.
proc window_of {place} {
    global reach
    lassign $place x0 y0 x1 y1
    return [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set windows {}
foreach place $places {
    lappend windows [window_of $place]
}
set shapes [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    set box [$wire getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set hits {}
    for {set i 0} {$i < [llength $windows]} {incr i} {
        if {[overlap $box [lindex $windows $i]]} {
            lappend hits $i
        }
    }
    if {![llength $hits]} {
        continue
    }
    set name [$net getName]
    set kind [expr {[dict exists $touched $name] ? "touched" : "untouched"}]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set layer [[$shape getTechLayer] getName]
        foreach i $hits {
            if {[overlap $rect [lindex $windows $i]]} {
                dict lappend shapes $i,$layer [list $kind $name $rect]
            }
        }
    }
}

# Share of the track length in a window that wires of one kind cover on a layer.
proc track_use {i layer kind} {
    global shapes windows tech
    lassign [lindex $windows $i] wx0 wy0 wx1 wy1
    set tech_layer [$tech findLayer $layer]
    set pitch [$tech_layer getPitch]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set length [expr {$horizontal ? $wx1 - $wx0 : $wy1 - $wy0}]
    set tracks [expr {($horizontal ? $wy1 - $wy0 : $wx1 - $wx0) / double($pitch)}]
    set covered 0
    if {[dict exists $shapes $i,$layer]} {
        foreach item [dict get $shapes $i,$layer] {
            lassign $item shape_kind name rect
            if {$kind ne "all" && $shape_kind ne $kind} {
                continue
            }
            lassign $rect x0 y0 x1 y1
            if {$horizontal} {
                incr covered [expr {min($x1, $wx1) - max($x0, $wx0)}]
            } else {
                incr covered [expr {min($y1, $wy1) - max($y0, $wy0)}]
            }
        }
    }
    return [expr {$covered / ($tracks * $length)}]
}

# An access point of a cell pin is an M2 track over the pin's M1 shape. It is free where no wire of another
# net covers that track within one M2 pitch of the pin's centre line.
set m2_tracks {}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M2"} {
        set m2_tracks [lsort -integer -unique [$grid getGridY]]
    }
}
proc access_points {i inst} {
    global shapes m2_tracks
    set m2 {}
    if {[dict exists $shapes $i,M2]} {
        set m2 [dict get $shapes $i,M2]
    }
    set transform [$inst getTransform]
    set total 0
    set free 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M1"} {
                    continue
                }
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
                foreach y $m2_tracks {
                    if {$y < [$rect yMin] || $y > [$rect yMax]} {
                        continue
                    }
                    incr total
                    set blocked 0
                    foreach item $m2 {
                        lassign $item kind name wire_rect
                        lassign $wire_rect x0 y0 x1 y1
                        if {$name ne [$net getName] && $y0 <= $y && $y1 >= $y && $x0 <= $x + 36 && $x1 >= $x - 36} {
                            set blocked 1
                            break
                        }
                    }
                    if {!$blocked} {
                        incr free
                    }
                }
            }
        }
    }
    return [list $free $total]
}

# REPORT BY PLACE
set layers {M2 M3 M4 M5}
puts $out "\nplaces (markers within 2 um), window 2 um around the markers"
set index 0
foreach place $places window $windows {
    lassign $place x0 y0 x1 y1 members
    lassign $window wx0 wy0 wx1 wy1
    set rules [dict create]
    set place_nets [dict create]
    foreach marker $members {
        dict incr rules "[lindex $marker 0] [lindex $marker 1]"
        foreach name [lindex $marker 6] {
            dict set place_nets $name 1
        }
    }
    set touched_count 0
    foreach name [dict keys $place_nets] {
        if {[dict exists $touched $name]} {
            incr touched_count
        }
    }
    set cell_area 0
    set new_count 0
    set new_area 0
    set access_free 0
    set access_total 0
    set window_rect [list $wx0 $wy0 $wx1 $wy1]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![overlap $rect $window_rect] || [[$inst getMaster] isBlock]} {
            continue
        }
        set area [expr {double(min([$box xMax], $wx1) - max([$box xMin], $wx0)) * (min([$box yMax], $wy1) - max([$box yMin], $wy0))}]
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[dict exists $new_cells [$inst getName]]} {
            incr new_count
            set new_area [expr {$new_area + $area}]
            lassign [access_points $index $inst] free total
            incr access_free $free
            incr access_total $total
        }
    }
    set window_area [expr {double($wx1 - $wx0) * ($wy1 - $wy0)}]
    puts $out [format "place %d at (%.2f %.2f)-(%.2f %.2f): %d markers" $index \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [llength $members]]
    foreach key [lsort [dict keys $rules]] {
        puts $out "  [dict get $rules $key] $key"
    }
    puts $out [format "  nets in markers: %d, touched %d, untouched %d" [dict size $place_nets] $touched_count \
        [expr {[dict size $place_nets] - $touched_count}]]
    puts $out [format "  cell density %.2f, new cells %d covering %.2f of the window, free access points %d of %d" \
        [expr {$cell_area / $window_area}] $new_count [expr {$new_area / $window_area}] $access_free $access_total]
    set line "  track use untouched/touched/all:"
    foreach layer $layers {
        append line [format " %s %.2f/%.2f/%.2f" $layer [track_use $index $layer untouched] \
            [track_use $index $layer touched] [track_use $index $layer all]]
    }
    puts $out $line
    incr index
}
close $out

# PICTURE INPUTS
# The worst place's window, its markers and new cells, and the guides of the touched nets in its markers.
if {[info exists ::env(ECO_PICTURE)]} {
    set channel [open $::env(ECO_PICTURE) w]
    lassign [lindex $places 0] x0 y0 x1 y1 members
    puts $channel "window [join [lindex $windows 0]]"
    set marker_nets [dict create]
    foreach marker $members {
        lassign $marker rule layer mx0 my0 mx1 my1 nets
        puts $channel "marker $mx0 $my0 $mx1 $my1"
        foreach name $nets {
            if {[dict exists $touched $name]} {
                dict set marker_nets $name 1
            }
        }
    }
    foreach name [dict keys $new_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set box [$inst getBBox]
            if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lindex $windows 0]]} {
                puts $channel "cell $name"
            }
        }
    }
    close $channel
    set channel [open $::env(ECO_GUIDES) w]
    foreach name [dict keys $marker_nets] {
        set net [$block findNet $name]
        puts $channel "$name\n("
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $channel ")"
    }
    close $channel
}
