source flow/kit.tcl

foreach lef $kit_lef_files {
    read_lef $lef
}
read_lef [macro_lef_file fakeregfile_64x64]
read_lef $::env(SLICE_VIEWS)/wqs_slice.lef
read_def $::env(PICTURE_DEF)

# The view leaves out the supply grid and shades the spine by cell density, since single cells are too small
# to show at this scale.
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::fit
    save_image -resolution 0.3 $::env(PICTURE_PNG)
}
gui::show $view false
