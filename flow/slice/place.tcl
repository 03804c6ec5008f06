source flow/kit.tcl
source flow/scan.tcl
set build $::env(BUILD_DIR)

# DESIGN
read_db $build/2_floorplan.odb
foreach lib $kit_lib_files {
    read_liberty $lib
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_liberty [macro_lib_file $master]
}
read_sdc constraints/wqs_slice.sdc
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62

# SCAN CHAINS
# Four chains, stitched by location now that the flops have their places. The enable then gets its buffer tree
# from repair, like any other net of high fanout.
scan_stitch 4 4.32 scan_in scan_out
global_connect

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHECKPOINT
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
