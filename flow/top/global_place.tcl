source flow/top/design.tcl
load_stage $build/2_2_grid.odb

# GLOBAL PLACEMENT
# Signals stay on M2 to M7, below the supply layers.
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -density 0.62

# SCAN CHAINS
# The top's four chains take scan_in[19:16] and scan_out[19:16], after the sixteen chains of the slices.
scan_stitch 4 4.32 scan_in scan_out 16
global_connect

# CHECKPOINT
write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
