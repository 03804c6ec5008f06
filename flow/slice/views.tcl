source flow/kit.tcl
set build $::env(BUILD_DIR)
set views $::env(SLICE_VIEWS)
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
file mkdir $views

# LIBRARIES
# One corner alone is loaded, because a session with several gives every view the slow clock-to-output.
foreach lib $kit_lib_files {
    read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_liberty [macro_lib_file $master]
}

# ROUTED SLICE
read_db $build/6_final.odb
read_spef $build/6_final.spef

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
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# REGISTER CLOCK
# The timing view gives the earliest and the latest register's clock, and the budgets count from their mean,
# so the top reads the mean from here when it balances the slices.
set channel [open $views/wqs_slice_${corner}_clock.txt w]
puts $channel [format "%.1f" [mean_clock_arrival clk]]
close $channel

# VIEWS
write_timing_model -library_name wqs_slice_$corner -cell_name wqs_slice $views/wqs_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/wqs_slice.lef
}
