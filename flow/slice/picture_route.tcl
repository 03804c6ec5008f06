source flow/kit.tcl
foreach lef $kit_lef_files {
    read_lef $lef
}
foreach master $::env(PICTURE_MACROS) {
    read_lef [macro_lef_file $master]
}
read_def $::env(PICTURE_DEF)

# The routed view shows the signal wires by layer over the macros. Cells, fillers and the supply grid are left
# out, since at this scale they would cover the wires.
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::fit
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
