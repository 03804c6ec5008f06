source flow/kit.tcl
set corner $::env(VIEW_CORNER)
set views $::env(SLICE_VIEWS)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# One corner alone is loaded, because a session with several gives every view the slow clock-to-output.
set slice_macros {fakeram_256x64 fakeregfile_128x64}
foreach lef $kit_lef_files {
    read_lef $lef
}
foreach master $slice_macros {
    read_lef [macro_lef_file $master]
}
foreach lib $kit_lib_files {
    read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
foreach master $slice_macros {
    read_liberty [macro_lib_file $master]
}

# PLACED SLICE
# These views let the top's early run time its paths into the slice before the slice is routed.
read_db $::env(SLICE_DIR)/3_place.odb

# CONSTRAINTS
# The views come from the slice's constraints less set_driving_cell, which would add the input driver's delay
# to every arc and hide hold at the top.
set sdc_file [open constraints/wqs_slice.sdc]
set lines [split [read $sdc_file] "\n"]
close $sdc_file
set view_sdc $views/wqs_slice_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $sdc_file
read_sdc $view_sdc
source $kit_dir/setRC.tcl

# VIEWS
estimate_parasitics -placement
write_timing_model -library_name wqs_slice_$corner -cell_name wqs_slice $views/wqs_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/wqs_slice.lef
}
