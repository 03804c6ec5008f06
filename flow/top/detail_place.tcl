source flow/top/design.tcl
load_stage $build/3_1_global_place.odb

# DESIGN RULES
# The enable scan_en reaches every flop of the spine and gets its buffer tree from the repairs.
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Paths that pass straight through to a slice's pin can meet only within the slice's budget, so repair goes on
# to close the other ends rather than stopping at the worst one.
set_opt_config -close_reachable 1
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
improve_placement
global_connect
check_placement -verbose

# CHECKPOINT
write_db $build/3_2_detail_place.odb
write_def $build/3_2_detail_place.def
