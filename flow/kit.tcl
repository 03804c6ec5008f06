set kit_dir $::env(FLOW_HOME)/platforms/asap7

# VIEWS
# The slow corner is the one that the flow times. LVT comes first, since the first library sets the units and
# gives the flops and clock buffers. Macro views come last, because they are in ns and pF.
set kit_vts {LVT SLVT}
set kit_lib_files {}
foreach vt $kit_vts {
    lappend kit_lib_files \
        $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set kit_lef_files [list \
    $kit_dir/lef/asap7_tech_1x_201209.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

proc macro_lib_file {master} {
    return $::kit_dir/lib/NLDM/$master.lib
}

# The register file's M4 supply stripes end 24 nm from its M4 signal pins, closer than the 40 nm that M4
# spacing needs, so every route into those pins breaks a rule. The flow reads a run-time copy of its LEF,
# made by the Makefile under build/kit, in which each stripe ends 40 nm earlier at both sides.
proc macro_lef_file {master} {
    if {$master eq "fakeregfile_128x64"} {
        return build/kit/$master.lef
    }
    return $::kit_dir/lef/$master.lef
}

# CELLS
# DFFHQx4 has no scan twin, scan flops come in only after the floorplan, and the smallest xp and x1p sizes
# are left out for pin access, as in the kit's own flow.
set kit_dont_use {*DFFHQx4_ASAP7* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_buffer BUFx2_ASAP7_75t_L
