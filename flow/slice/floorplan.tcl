source flow/kit.tcl
source flow/scan.tcl
set build $::env(BUILD_DIR)

# DESIGN
foreach lef $kit_lef_files {
    read_lef $lef
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_lef [macro_lef_file $master]
}
foreach lib $kit_lib_files {
    read_liberty $lib
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    read_liberty [macro_lib_file $master]
}
read_verilog $build/1_synth/wqs_slice.v
link_design wqs_slice
read_sdc constraints/wqs_slice.sdc
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use

# OUTLINE
# Core of 168.048 x 84.24 um (3112 sites, 312 rows), sized at 52% starting utilization from the first
# synthesis with WEIGHTED_QUEUES at 192 (3,394 um2 of cells and 3,933 um2 of macros give 51.8%), inside a
# margin of 1.08 um for the pins. The die of 170.208 x 86.4 um steps by 0.432 um in x and 2.16 um in y, in
# step with the sites and the M1 to M5 tracks of the top.
set margin 1.08
set core_width 168.048
set core_height 84.24
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# MACROS
# West to east: the fabric corridor, then the four descriptor banks and the four register files in one row
# along the north edge, each kind as two facing pairs, and the pipeline at the spine side. Macro pins are on
# the west edge (M4), so the west macro of each pair is mirrored (MY) to face its partner across the channel.
# Each macro's lower edge sits on the 0.048 um M4 track grid, so its pins lie on tracks.
set corridor_width 15.12
set pin_channel 10.0
set core_left $margin
set core_top [expr {$margin + $core_height}]
proc on_track {y} {
    return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}
proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set banks [macros_of fakeram_256x64 *]
if {[llength $banks] != 4} {
    error "floorplan: expected 4 descriptor banks, found [llength $banks]"
}
lassign [master_size fakeram_256x64] bank_width bank_height
set bank_y [on_track [expr {$core_top - $bank_height}]]
set x [expr {$core_left + $corridor_width}]
foreach {west east} $banks {
    place_macro -macro_name $west -location [list $x $bank_y] -orientation MY -exact
    set x [expr {$x + $bank_width + $pin_channel}]
    place_macro -macro_name $east -location [list $x $bank_y] -orientation R0 -exact
    set x [expr {$x + $bank_width}]
}

# The register files stand in one row along the north edge, the two next-pointer files facing each other and
# queue state facing flow state. Stacked two high they left 17 um below them for every net that crosses
# from the banks to the spine side, which did not route.
lassign [master_size fakeregfile_128x64] file_width file_height
set files_x $x
set file_y [on_track [expr {$core_top - $file_height}]]
foreach {west_pattern east_pattern} {*next0* *next1* *queue_state* *flow_state*} {
    set west [macros_of fakeregfile_128x64 $west_pattern]
    set east [macros_of fakeregfile_128x64 $east_pattern]
    if {[llength $west] != 1 || [llength $east] != 1} {
        error "floorplan: no single register file for $west_pattern or $east_pattern"
    }
    place_macro -macro_name $west -location [list $files_x $file_y] -orientation MY -exact
    place_macro -macro_name $east -location [list [expr {$files_x + $file_width + $pin_channel}] $file_y] -orientation R0 -exact
    set files_x [expr {$files_x + 2 * $file_width + $pin_channel}]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# FEEDTHROUGH REGION
# The fabric registers sit at mid-height in the corridor, halfway between their north and south pins.
set feed_low [expr {$margin + $core_height / 2 - 6.0}]
set feed_high [expr {$margin + $core_height / 2 + 6.0}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set region [odb::dbRegion_create $block feed_corridor]
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($feed_low * $dbu)}] \
    [expr {round(($core_left + $corridor_width) * $dbu)}] [expr {round($feed_high * $dbu)}]
set group [odb::dbGroup_create $region feed_corridor]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_feed.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "floorplan: no feedthrough cells under u_feed"
}

# PINS
# The fabric pins share x positions on the north and south edges inside the corridor, every second M5 track.
# Links, clock, reset and scan face the spine on the east edge.
set fabric_pairs {}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend fabric_pairs "fabric_n_data\[$bit\]" "fabric_s_data\[$bit\]"
}
lappend fabric_pairs fabric_n_valid fabric_s_valid fabric_n_credit fabric_s_credit
set corridor_right [expr {$core_left + $corridor_width}]
set_io_pin_constraint -pin_names [dict keys $fabric_pairs] -region top:[expr {$core_left + 0.5}]-[expr {$corridor_right - 0.5}]
set_io_pin_constraint -mirrored_pins $fabric_pairs
set spine_pins {clk rst_n link_req_valid link_req_data* link_rsp_valid link_rsp_data* link_ready scan_en scan_in* scan_out*}
set_io_pin_constraint -pin_names [get_ports $spine_pins] -region right:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TAPS
# Rows keep 1.08 um from the macros, which leaves the placer most of each pin channel.
set halo 1.08
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell -halo_width_x $halo -halo_width_y $halo

# POWER GRID
# Rails on M1 and M2 along the rows, straps on M5 across the whole block, over the macros too, where they meet
# the macros' M4 supply pins. The M5 straps are the block's supply pins, which the top joins from M6.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps stand 2.7 um apart. At 5.4 um the static drop on VSS reached 1.04% against the slice's 1%, at a
# clock buffer between the register files on the north edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# SCAN FLOPS
scan_swap_flops scan_en
global_connect

# CHECKPOINT
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_design_area
