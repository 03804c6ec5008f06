source flow/kit.tcl
set kind $::env(HANDOFF_KIND)
set source_dir $::env(HANDOFF_SOURCE)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

if {$kind ni {slice top}} {
    error "handoff: unknown kind $kind"
}
if {$mode ni {func shift}} {
    error "handoff: unknown mode $mode"
}
set cell wqs_$kind
set corners {slow typical fast}

# DESIGN
# All three corners are loaded, as at sign-off, because the register that the port budgets count from is the
# one nearest the mean arrival at every corner.
define_corners {*}$corners
foreach lib $kit_lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set memories [dict get {slice {fakeram_256x64 fakeregfile_128x64} top {fakeregfile_64x64}} $kind]
foreach corner $corners {
    foreach master $memories {
        read_liberty -corner $corner [macro_lib_file $master]
    }
    if {$kind eq "top"} {
        read_liberty -corner $corner $::env(HANDOFF_SLICE_VIEWS)/wqs_slice_$corner.lib
    }
}
read_db $source_dir/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $source_dir/6_final.spef
}

# CONSTRAINTS
# The mode's constraints are read behind the built tree, so each port budget names its reference register,
# and are written out with nothing left to source.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$cell.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out/${cell}_$mode.sdc
