source flow/kit.tcl
foreach lef $kit_lef_files {
    read_lef $lef
}
foreach master $::env(PICTURE_MACROS) {
    read_lef [macro_lef_file $master]
}
read_def $::env(PICTURE_DEF)

# Single cells are too small to show at this scale, so the view shades the rows by cell density and leaves
# out the supply grid.
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_heatmap Placement GridX 2
    gui::set_heatmap Placement GridY 2
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::fit
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
