source flow/kit.tcl
set sdc constraints/wqs_slice.sdc

# DESIGN
define_corners slow fast
read_db $::env(TIMING_DB)
foreach lib $kit_lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner slow [macro_lib_file $master]
    read_liberty -corner fast [macro_lib_file $master]
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc
set_propagated_clock [all_clocks]

# CONE
# The register inputs that the late change rebuilds, from the patch.
set cone [dict create]
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "endpoint"} {
        dict set cone "[lindex $line 1]/[lindex $line 2]" 1
    }
}
close $channel
if {[dict size $cone] == 0} {
    error "cone_timing: the patch names no register input"
}

# WORST SLACK BY SIDE
# Every endpoint's worst path, sorted by slack, until both sides have one.
foreach {delay corner check} {max slow setup min fast hold} {
    set worst [dict create]
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "cone_timing: no $check path at $corner"
    }
    foreach end $ends {
        set side [expr {[dict exists $cone [get_full_name [$end pin]]] ? "inside" : "outside"}]
        if {![dict exists $worst $side]} {
            dict set worst $side [list [$end slack] [get_full_name [$end pin]]]
        }
        if {[dict size $worst] == 2} {
            break
        }
    }
    foreach side {inside outside} {
        if {![dict exists $worst $side]} {
            error "cone_timing: no $check path $side the cone"
        }
        lassign [dict get $worst $side] slack pin
        puts [format "cone_timing: %s %s %s %s the cone %.1f ps at %s" $::env(TIMING_LABEL) $check $corner $side \
            [expr {$slack * 1e12}] $pin]
    }
}
