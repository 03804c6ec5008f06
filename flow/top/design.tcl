source flow/kit.tcl
source flow/scan.tcl
set build $::env(BUILD_DIR)
set slice_views $::env(SLICE_VIEWS)

# LIBRARIES
# The slice is a hardened block: its abstract and its slow view stand in for it.
foreach lef $kit_lef_files {
    read_lef $lef
}
read_lef [macro_lef_file fakeregfile_64x64]
read_lef $slice_views/wqs_slice.lef
foreach lib $kit_lib_files {
    read_liberty $lib
}
read_liberty [macro_lib_file fakeregfile_64x64]
read_liberty $slice_views/wqs_slice_slow.lib

# Each stage goes on from the checkpoint of the one before.
proc load_stage {checkpoint} {
    read_db $checkpoint
    read_sdc constraints/wqs_top.sdc
    set_wire_values
}

# WIRE VALUES
# The kit leaves M8 and M9 without resistance, which stops any analysis of the grid, so they take the values
# of the extraction rules.
proc set_wire_values {} {
    source $::kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::kit_dont_use
}
