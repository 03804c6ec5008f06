source flow/kit.tcl
set build $::env(BUILD_DIR)

# DESIGN
read_db $build/5_route.odb
foreach lib $kit_lib_files {
    read_liberty $lib
}

# FINAL LAYOUT
# The netlist leaves out the fillers and taps, which have no function and no Liberty view. The slices stay
# instances of wqs_slice.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    TAPCELL_ASAP7_75t_L} $build/6_final.v
