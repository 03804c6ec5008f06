source flow/kit.tcl
foreach lef $kit_lef_files {
    read_lef $lef
}
foreach master $::env(PICTURE_MACROS) {
    read_lef [macro_lef_file $master]
}
read_def $::env(PICTURE_DEF)
read_guides $::env(PICTURE_GUIDES)

# One place of the route's markers: the new cells highlighted, the wires of the touched nets in the markers
# with their guides, and each marker as a white X.
set channel [open $::env(PICTURE_PLACE)]
set new_cells {}
set markers {}
foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
        window {
            set window [lrange $line 1 end]
        }
        marker {
            lappend markers [lrange $line 1 end]
        }
        cell {
            lappend new_cells [lindex $line 1]
        }
    }
}
close $channel
set block [ord::get_db_block]
set guide_nets {}
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        lappend guide_nets $net
    }
}

set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Focused nets guides" visible true
    foreach name $new_cells {
        gui::highlight_inst $name 2
    }
    foreach net $guide_nets {
        gui::focus_net $net
    }
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1
        gui::add_label [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}] "X"
    }
    lassign $window x0 y0 x1 y1
    gui::zoom_to [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]
    save_image -area [list [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]] \
        -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
