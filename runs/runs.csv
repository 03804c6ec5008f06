run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
slice_synth_1,wqs_slice,synthesis,+1 (estimate),,,,,"3,746.6 cells + 3,932.5 macros",first_synthesis.rst
slice_synth_2,wqs_slice,synthesis,0 (estimate),,,,,"3,696.3 cells + 3,932.5 macros",first_synthesis.rst
slice_synth_2_wq192,wqs_slice,synthesis,+3 (estimate),,,,,"3,394.4 cells + 3,932.5 macros",first_synthesis.rst
top_synth_1,wqs_top,synthesis,+2 (estimate),,,,,"4,562.2 cells + 936.3 macros",first_synthesis.rst
slice_place_1,wqs_slice,detailed placement,-35.6,"-16,296",+23.1,0.0988,not routed,"4,607 cells + 3,932.5 macros",wqs_slice_place_1.rst
top_place_1,wqs_top,detailed placement,+34.2,0,-6.4,0.0998,not routed,"5,450 cells, spine 56.2%",wqs_top_place.rst
slice_synth_3,wqs_slice,synthesis,+3 (estimate),,,,,"3,394.4 cells + 3,932.5 macros",wqs_slice_place_2.rst
slice_place_2,wqs_slice,detailed placement,+25.9,0,+11.0,0.0965,not routed,"8,300 cells and macros, 58.8%",wqs_slice_place_2.rst
top_place_2,wqs_top,detailed placement,+57.8,0,-4.2,not recorded,not routed,"die 414.288 x 192.24 um",wqs_slice_place_2.rst
slice_synth_4,wqs_slice,synthesis,,,,,,"3,296.6 cells + 3,932.5 macros",wqs_slice_place_3.rst
slice_place_3,wqs_slice,detailed placement,+67.7,0,+21.0,0.0975,not routed,"56.8% after placement",wqs_slice_place_3.rst
top_place_3,wqs_top,detailed placement,+54.4,0,-4.4,0.0997,not routed,"die 414.288 x 192.24 um, spine 56.3%",wqs_slice_place_3.rst
bench_mutants_1,both,bench and mutants,,,,,,,bench_mutants.rst
slice_cts_1,wqs_slice,clock tree,+31.4,0,+8.2,not routed,not routed,"8,222 cells and macros, 58.3%",wqs_slice_cts_1.rst
slice_route_1,wqs_slice,detailed route,-277.2 (global route),"-5,613.6",-13.5,"62 congested gcells, 206 after repair","19,781 router",60.7% after repair,wqs_slice_route_1.rst
slice_route_row_b,wqs_slice,detailed route (trial outline),+50.4 (sign-off),0,+8.1,0 congested gcells,101 router,"4,375 cells, 59.2%",wqs_slice_route_1.rst
slice_signoff_1,wqs_slice,sign-off,-51.9,"-6,587",+0.4,not read,"21,122 router, 2,428 deck","4,548 cells, 60.5%",wqs_slice_signoff_1.rst
slice_route_row_b_lef,wqs_slice,detailed route (trial outline and LEF copy),+58.9 (sign-off),0,+5.8,0 congested gcells,0 router,"4,367 cells, 59.2%",wqs_slice_route_1.rst
slice_route_2,wqs_slice,sign-off,+58.9,0,+5.8,0 congested gcells,0 router,"4,367 cells, 59.2%",wqs_slice_route_2.rst
slice_route_3,wqs_slice,sign-off (PASS),+30.8,0,+7.2,0 congested gcells,0 router,"4,313 cells, 58.8%",wqs_slice_route_3.rst
top_place_4,wqs_top,detailed placement on routed slice views,+43.9,0,-5.4,not recorded,not routed,"die 414.288 x 192.24 um",wqs_slice_route_3.rst
top_cts_1,wqs_top,clock tree (no port buffers),+2.2,0,+7.8,not routed,not routed,"6,232 hold buffers",wqs_top_route_1.rst
top_route_1,wqs_top,sign-off slack and routing (no port buffers),+35.2 (sign-off),0,+6.9,0 congested gcells,0 router,"38,103 cells, 6,339.7 um2",wqs_top_route_1.rst
top_route_2,wqs_top,extraction (every port buffered),-19.7,-108.9,+6.8,0 congested gcells,0 router,not read,wqs_top_route_1.rst
top_cts_3,wqs_top,clock tree (ports to logic buffered),+112.1,0,+10.0,not routed,not routed,"6,353 hold buffers",wqs_top_route_1.rst
top_route_3,wqs_top,sign-off slack and routing (ports to logic buffered),+91.6 (sign-off),0,+7.7,0 congested gcells,0 router,"38,459 cells, 6,350.3 um2",wqs_top_route_1.rst
top_route_4,wqs_top,sign-off slack and routing (every port buffered),-10.4 (sign-off),-35.3,+9.6 (extraction),0 congested gcells,0 router,"40,956 cells, 6,552.9 um2",wqs_top_route_1.rst
top_signoff_1,wqs_top,sign-off (FAIL: structure drc electrical record),+91.6,0,+7.7,0 congested gcells,"0 router, 886 deck","38,459 cells, 6,350.3 um2",wqs_top_route_1.rst
top_signoff_2,wqs_top,sign-off (open: drc electrical),+91.6,0,+7.7,0 congested gcells,"0 router, deck open","38,459 cells, 6,350.3 um2",wqs_top_route_1.rst
slice_signoff_2,wqs_slice,sign-off (PASS) of slice_route_3 on its GDS streamed again,+30.8,0,+7.2,0 congested gcells,0 router,"4,313 cells, 58.8%",wqs_slice_route_4.rst
top_route_5,wqs_top,sign-off (bands and port buffers; new grid),+63.5,0,+8.1,0 congested gcells,0 router,"6,422.8 um2",wqs_top_route_2.rst
top_signoff_3,wqs_top,sign-off (FAIL: stale pending rows only),+63.5,0,+8.1,0 congested gcells,"0 router, 0 deck","6,422.8 um2",wqs_top_route_2.rst
flat_timing_1,flat,flat timing (fabric and scan budgets open),+20.3,0,+7.5,-,-,-,flat_timing_1.rst
slice_route_4,wqs_slice,sign-off (PASS; budgets 620 and 750),+69.2,0,+8.9,0 congested gcells,0 router,"4,334.6 um2, 19.6% SLVT",wqs_slice_route_4.rst
top_route_6,wqs_top,extraction on slice_route_4 (reset budget open),+74.8,0,+9.3,0 congested gcells,0 router,not read,wqs_top_route_2.rst
top_route_7,wqs_top,sign-off (PASS; a reset register for each slice),+133.0,0,+8.7,0 congested gcells,"0 router, 0 deck","6,401.6 um2",wqs_top_route_2.rst
slice_route_5,wqs_slice,sign-off (PASS; scan_en at the links' budget),+49.9,0,+6.2,0 congested gcells,0 router,"4,282.6 um2, 2.8% SLVT",wqs_slice_route_4.rst
top_route_8,wqs_top,extraction on slice_route_5 (fabric output budget open),+36.3,0,+8.5,0 congested gcells,0 router,not read,wqs_top_route_2.rst
top_route_9,wqs_top,sign-off (PASS; fabric port nets held out of repair),+41.5,0,+8.7,0 congested gcells,"0 router, 0 deck","6,338.5 um2",wqs_top_route_2.rst
flat_timing_2,flat,flat timing on slice_route_5 and top_route_9 (every budget closed),+29.4,0,+6.7,-,-,-,flat_timing_2.rst
make_signoff_1,both,make signoff from a clean checkout (PASS at both levels; own checks pass),+49.2 (top),0,+8.6 (top),0 congested gcells,"0 router, 0 deck",-,make_signoff_1.rst
scan_hold_slice,wqs_slice,timing sign-off (PASS; chains restitched by clock leaf; power PASS),+84.5,0,+8.7,0 congested gcells,0 router,"4,169.8 um2, 1,085 hold buffers",scan_hold.rst
scan_hold_top,wqs_top,timing sign-off on scan_hold_slice (chains restitched by clock leaf),+63.8,0,+10.2,0 congested gcells,0 router,"6,115.7 um2, 3,852 hold buffers",scan_hold.rst
scan_hold_flat,flat,flat timing on scan_hold_slice and scan_hold_top,+51.9,0,+9.9,-,-,-,scan_hold.rst
handoff_1,both,hand-off files of slice_route_5 and top_route_9 (checks pass),-,-,-,-,-,-,handoff_1.rst
slice_eco_1,wqs_slice,ECO on the routed slice (late change),+33.2,0,+5.7,143 (incremental),0 router,-,wqs_slice_eco_1.rst
slice_signoff_6,wqs_slice,whole sign-off on the restitched slice (PASS; IR fed at the top's vias 0.66%),+84.5,0,+8.7,0 congested gcells,"0 router, 0 deck","4,169.8 um2, 29,817 cells",scan_hold.rst
top_signoff_6,wqs_top,whole sign-off on the restitched top before the clock balance (PASS),+63.8,0,+10.2,0 congested gcells,"0 router, 0 deck","6,115.7 um2",scan_hold.rst
flat_timing_6,flat,flat timing on slice_signoff_6 and top_signoff_6 (fabric input budgets open),+51.9,0,+9.9,-,-,-,flat_timing_3.rst
top_route_10,wqs_top,route with each slice's clock balanced to the top's mean (two buffers a slice),+29.8,0,+10.2,0 congested gcells,0 router,"6,038.6 um2, 34,589 cells, 3,016 hold buffers",flat_timing_3.rst
top_signoff_7,wqs_top,whole sign-off on top_route_10 (PASS),+37.1,0,+9.5,0 congested gcells,"0 router, 0 deck","6,038.6 um2",flat_timing_3.rst
flat_timing_7,flat,flat timing on slice_signoff_6 and top_route_10 (every budget closed),+29.8,0,+10.2,-,-,-,flat_timing_3.rst
slice_eco_2,wqs_slice,ECO on the slice of slice_signoff_6 (0.00% moved outside the cone),+31.2,0,+8.1,0 congested gcells,0 router,-,wqs_slice_eco_2.rst
flat_eco_1,flat,flat timing on slice_eco_2 in top_route_10 (every budget closed),+29.8,0,+7.5,-,-,-,flat_timing_3.rst
slice_eco_signoff_1,wqs_slice,"whole sign-off of slice_eco_2 (FAIL: equivalence at 103 register inputs, gate-level simulation, slew 0.54 ns)",-,-,-,-,-,-,wqs_slice_eco_2.rst
make_signoff_2,both,the frozen levels of make signoff from a clean checkout of 6f03531 (PASS at both levels; own checks pass; layouts identical to the staged build),+37.1 (top),0,+9.5 (top),0 congested gcells,"0 router, 0 deck",-,make_signoff_2.rst
slice_signoff_7,wqs_slice,whole sign-off in make_signoff_3 (PASS; same layout and figures as slice_signoff_6),+84.5,0,+8.7,0 congested gcells,"0 router, 0 deck","4,169.8 um2",make_signoff_3.rst
top_signoff_8,wqs_top,whole sign-off in make_signoff_3 (PASS; same layout and figures as top_signoff_7),+37.1,0,+9.5,0 congested gcells,"0 router, 0 deck","6,038.6 um2",make_signoff_3.rst
flat_timing_8,flat,flat timing in make_signoff_3 (every budget closed; same summary as flat_timing_7),+29.8,0,+10.2,-,-,-,make_signoff_3.rst
slice_eco_3,wqs_slice,ECO stage in make_signoff_3 (0.00% moved outside the cone; same DEF as the two builds of the fixed patch),+24.4,0,+9.6,-,"49 router after the incremental route, 0 after rerouting every signal net","4,242.7 um2, 30,674 cells",make_signoff_3.rst
slice_eco_signoff_2,wqs_slice,whole sign-off of the ECO slice in make_signoff_3 (PASS),+34.1,0,+7.9,-,"0 router, 0 deck","4,242.7 um2",make_signoff_3.rst
top_eco_signoff_1,wqs_top,whole sign-off of the top on the ECO slice in make_signoff_3 (PASS),+37.1,0,+9.5,-,"0 router, 0 deck","6,038.6 um2",make_signoff_3.rst
flat_eco_2,flat,flat timing after the ECO in make_signoff_3 (every budget closed),+24.4,0,+10.2,-,-,-,make_signoff_3.rst
make_signoff_3,all,whole make signoff from a clean checkout of f799869 (PASS at all four configurations; every own check passes; 2 h 35 min),+24.4 (flat after the ECO),0,+7.9 (ECO slice),-,"0 router, 0 deck",-,make_signoff_3.rst
handoff_3,all,"make handoff handoff-eco on the layouts of make_signoff_3 (all four folders pass the hand-off check)",-,-,-,-,-,-,make_signoff_3.rst
release_1_0,all,"make signoff with --release from a clean checkout of 71bb584 (SIGNOFF PASS at all four configurations with the record check; every own check passes; 2 h 31 min)",+24.4 (flat after the ECO),0,+7.9 (ECO slice),-,"0 router, 0 deck",-,release_1_0.rst
handoff_4,all,"make handoff handoff-eco in the clone of release_1_0 (all four folders pass; manifests equal to handoff_3)",-,-,-,-,-,-,release_1_0.rst
grid_1,wqs_top,grid estimate (1.0 grid rebuilt on the 1.0 layout; bumps 3.13% VDD 3.19% VSS),-,-,-,-,-,-,top_grid_bumps.rst
grid_2,wqs_top,grid estimate (M9 4.4 um; bumps 2.36% 2.21%),-,-,-,-,-,-,top_grid_bumps.rst
grid_3,wqs_top,grid estimate (M9 4.4 um and M8 1.16 um; bumps 2.07% 1.82%),-,-,-,-,-,-,top_grid_bumps.rst
grid_4,wqs_top,grid estimate (M8 every 1.08 um and band straps; bumps 1.48% 1.51%),-,-,-,-,-,-,top_grid_bumps.rst
grid_5,wqs_top,grid estimate (M9 on the bumps and M8 in pairs; bumps 1.84% 1.99%),-,-,-,-,-,-,top_grid_bumps.rst
grid_6,wqs_top,grid estimate (M9 4.0 um on the bumps and M8 every 1.08 um; bumps 1.22% 1.31%),-,-,-,-,-,-,top_grid_bumps.rst
grid_7,wqs_top,grid estimate (M9 3.8 um; bumps 1.24% 1.34%),-,-,-,-,-,-,top_grid_bumps.rst
grid_8,wqs_top,grid estimate (seven cuts a level: the grid of 1.1; bumps 1.25% 1.35%),-,-,-,-,-,-,top_grid_bumps.rst
top_power_ss,wqs_top,power at SS (--only power; 291.6 mW with each slice at 61.35 mW),-,-,-,-,-,-,top_grid_bumps.rst
slice_power_ss,wqs_slice,power at SS (--only power; 60.68 mW),-,-,-,-,-,-,top_grid_bumps.rst
top_grid_1,wqs_top,layout from the grid stage with the bump-fed grid (3d2ae4f),+52.6 (extraction),0,+9.6 (extraction),"0 congested gcells; first routes 3,889 tracks, then 0",0 router,"34,274 cells",top_grid_bumps.rst
top_grid_check_1,wqs_top,"grid, power and IR at global route (grid PASS; power and IR cannot run: no routed net)",-,-,-,-,-,-,top_grid_bumps.rst
top_grid_check_2,wqs_top,"grid at global route, then power, IR and grid routed (PASS; bumps 1.22% VDD 1.31% VSS)",-,-,-,-,-,-,top_grid_bumps.rst
top_signoff_8,wqs_top,sign-off with --record on the bump-fed grid (PASS 30 checks),+63.1,0,+9.4,0 congested gcells,"0 router, 0 deck (M8.S.8 new among stock classes)","34,274 cells, 5,998.1 um2",top_grid_bumps.rst
slice_ir_2,wqs_slice,"power, IR and feed table at the new grid's vias (PASS; 0.52% VDD 0.44% VSS)",-,-,-,-,-,-,top_grid_bumps.rst
top_straps_1,wqs_top,"power and IR fed along every M9 strap, for comparison (0.89% VDD 0.86% VSS)",-,-,-,-,-,-,top_grid_bumps.rst
flat_timing_8,flat,flat timing on the bump-fed grid (every budget closed),+52.6,0,+9.6,-,-,-,top_grid_bumps.rst
top_eco_signoff_2,wqs_top-eco,sign-off with --record on the bump-fed grid (PASS 31 checks),+63.1,0,+9.4,0 congested gcells,"0 router, 0 deck","34,274 cells, 5,998.1 um2",top_grid_bumps.rst
slice_eco_ir_1,wqs_slice-eco,"power, IR and feed table at the new grid's vias (PASS; 0.53% VDD 0.44% VSS)",-,-,-,-,-,-,top_grid_bumps.rst
flat_eco_3,flat,flat timing after the ECO on the bump-fed grid (every budget closed),+24.4,0,+9.6,-,-,-,top_grid_bumps.rst
handoff_5,all,"make handoff handoff-eco on the bump-fed grid in the working build (all four folders pass)",-,-,-,-,-,-,release_1_1.rst
release_1_1,all,"make signoff with --release from a clean checkout of 5c8a793 (SIGNOFF PASS at all four configurations with the record and rebuilt checks; every own check passes; 2 h 30 min)",+24.4 (flat after the ECO),0,+7.9 (ECO slice),-,"0 router, 0 deck",-,release_1_1.rst
handoff_6,all,"make handoff handoff-eco in the clone of release_1_1 (all four folders pass; manifests equal to handoff_5)",-,-,-,-,-,-,release_1_1.rst
top_hold_0,wqs_top,"clock arrivals and hold budget at FF on the routed top of release 1.1 (672 of 728 client bits carry hold buffers; client inputs 1,743 of 3,244 hold buffers)",+63.1,0,+9.4,-,-,"34,274 cells, 5,998.1 um2",top_hold_buffers.rst
top_tree_1,wqs_top,"CTS with the client gates moved onto their leaf's input net (2,988 hold buffers at CTS; every register later)",+4.9 (CTS),0,+10.0 (CTS),-,-,-,top_hold_buffers.rst
top_tree_2,wqs_top,"global route, client gates on their own buffer one stage early (3,020 hold buffers)",+20.8,0,+10.0,0 congested gcells,-,"5,975.4 um2",top_hold_buffers.rst
top_tree_3,wqs_top,"global route, as 2 with LVT port buffers, delay cells in hold repair, memories at the leaf (2,394)",+24.6,0,+10.1,0 congested gcells,-,"5,874.0 um2",top_hold_buffers.rst
top_tree_4,wqs_top,"global route, as 3 with the response FIFO gates one stage early (2,160)",+2.9,0,+10.3,0 congested gcells,-,"5,870.6 um2",top_hold_buffers.rst
top_tree_5,wqs_top,"global route, as 4 with the client gates two stages early (1,859; port registers 47 ps early at SS, too near the window)",+31.4,0,+10.1,0 congested gcells,-,"5,843.5 um2",top_hold_buffers.rst
top_tree_6,wqs_top,"global route, as 4 with HB4xp67 client input buffers (1,036)",+11.6,0,+10.0,0 congested gcells,-,"5,823.0 um2",top_hold_buffers.rst
top_tree_7,wqs_top,"global route, as 6 without the response FIFO pull (1,059)",+29.4,0,+10.0,0 congested gcells,-,"5,819.1 um2",top_hold_buffers.rst
top_tree_8,wqs_top,"global route, slices balanced to the link registers (failed: script fault left the slices 65 ps early)",+3.3,0,+10.1,0 congested gcells,-,"5,836.9 um2",top_hold_buffers.rst
top_tree_9,wqs_top,"global route, slices balanced later (failed: hold -15.1 ps at CTS on fabric_s_credit, held out of repair)",+48.4,0,+0.6,0 congested gcells,-,"5,807.4 um2",top_hold_buffers.rst
top_tree_10,wqs_top,"global route, as 7 with the memories two stages early (742; slices 15 ps apart)",+17.0,0,+10.1,0 congested gcells,-,"5,797.2 um2",top_hold_buffers.rst
top_tree_11,wqs_top,"global route, as 10 with the response FIFO pull (882)",+8.0,0,+10.0,0 congested gcells,-,"5,818.0 um2",top_hold_buffers.rst
top_tree_12,wqs_top,"global route, as 10 with slice delay buffers of the closer size (813)",+24.6,0,+10.0,0 congested gcells,-,"5,819.2 um2",top_hold_buffers.rst
top_route_11,wqs_top,"routed top of top_tree_12 in the working build (813 hold buffers, 0 router violations)",+38.6 (extracted),0,+8.1 (extracted),0 congested gcells,0 router,"32,099 cells, 5,819.2 um2",top_hold_buffers.rst
flat_timing_9,flat,flat timing on the new tree (every budget closed; port registers within 33.8 ps at SS),+38.6,0,+8.1,-,-,-,top_hold_buffers.rst
top_signoff_9,wqs_top,sign-off of top_route_11 (FAIL on record alone: cell area and wire length moved from the recorded 1.1 figures),+51.6,0,+8.1,-,"0 router, 0 deck",-,top_hold_buffers.rst
top_hold_1,wqs_top,"clock arrivals and hold budget at FF on top_route_11 (44 of 728 client bits carry one hold buffer; 813 hold buffers)",+51.6,0,+8.1,-,-,"32,099 cells, 5,819.2 um2",top_hold_buffers.rst
top_signoff_10,wqs_top,sign-off with --record of top_route_11 (PASS 30 checks; drop 1.22% VDD 1.31% VSS),+51.6,0,+8.1,0 congested gcells,"0 router, 0 deck","32,099 cells, 5,819.2 um2",top_hold_buffers.rst
top_eco_signoff_3,wqs_top-eco,sign-off with --record of the new top with the ECO slice (PASS 31 checks; drop 1.23% VDD 1.31% VSS),+51.6,0,+8.9,0 congested gcells,"0 router, 0 deck","32,099 cells, 5,819.2 um2",top_hold_buffers.rst
flat_eco_4,flat,flat timing of the new top on the ECO slice (every budget closed; fabric in 607.3 and out 593.7 of 620 ps),+24.4,0,+9.7,-,-,-,top_hold_buffers.rst
handoff_7,all,"make handoff handoff-eco on the new top in the working build (all four folders pass)",-,-,-,-,-,-,top_hold_buffers.rst
release_1_2,all,"make signoff with --release from a clean checkout of 7914db9 (SIGNOFF PASS at all four configurations with the record and rebuilt checks; every own check passes; 2 h 56 min)",+24.4 (flat after the ECO),0,+7.9 (ECO slice),-,"0 router, 0 deck",-,release_1_2.rst
handoff_8,all,"make handoff handoff-eco in the clone of release_1_2 (all four folders pass; manifests equal to handoff_7)",-,-,-,-,-,-,release_1_2.rst
top_straps_2,wqs_top,"power and IR of the new top fed along every M9 strap, for comparison (0.904% VDD 0.806% VSS)",-,-,-,-,-,-,top_hold_buffers.rst
top_power_ss_2,wqs_top,power of the new top at SS (--only power; 290.52 mW with each slice at 61.35 mW),-,-,-,-,-,-,top_hold_buffers.rst
eco_incremental_0,wqs_slice,"ECO stage of release 1.2 stopped after its incremental route (2,110 untouched nets moved, 7.44%)",-21.6 (global),-592.2 (global),+10.9 (global),15 edges over by 17 tracks,49 router,-,wqs_slice_eco_3.rst
eco_global_1,wqs_slice,"ECO global route, new cells padded by 1 site",-38.8 (global),-3030.9 (global),+10.9 (global),23 edges over by 25 tracks,-,-,wqs_slice_eco_4.rst
eco_global_2,wqs_slice,"ECO global route, new cells padded by 2 sites",-18.7 (global),-372.6 (global),+10.9 (global),8 edges over by 9 tracks,-,-,wqs_slice_eco_4.rst
eco_global_3,wqs_slice,"ECO global route, touched nets keep their wires (route unchanged)",-21.6 (global),-592.2 (global),+10.9 (global),15 edges over by 17 tracks,-,-,wqs_slice_eco_4.rst
eco_global_4,wqs_slice,"ECO with repair without pin swaps (stopped at global route)",-97.3 (global),-32120.6 (global),+10.9 (global),11 edges over by 12 tracks,-,-,wqs_slice_eco_4.rst
eco_route_0,wqs_slice,"ECO route as in 1.2, stopped after two iterations (1,858 untouched nets moved)",-,-,-,15 edges over by 17 tracks,"1,167 router",-,wqs_slice_eco_3.rst
eco_route_1,wqs_slice,"ECO, touched nets that only gained pins keep their wires (2,083 untouched moved, 7.34%)",-,-,-,15 edges over by 17 tracks,33 router,-,wqs_slice_eco_4.rst
eco_route_2,wqs_slice,"ECO, as eco_route_1 with untouched nets giving way last (1,017 moved, 3.59%)",-92.4,-22796.8,+11.0,15 edges over by 17 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_3,wqs_slice,"ECO, as eco_route_1 with untouched nets do-not-touch (2,092 moved, 7.38%)",-,-,-,15 edges over by 17 tracks,25 router,-,wqs_slice_eco_4.rst
eco_route_4,wqs_slice,"ECO, as eco_route_2 with new cells padded by 2 sites (991 moved, 3.49%)",+9.4,0,+11.1,8 edges over by 9 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_5,wqs_slice,"ECO, as eco_route_2 with no congestion rounds in global route (904 moved, 3.19%)",-172.1,-62602.8,+11.0,18 edges over by 18 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_6,wqs_slice,"ECO, as eco_route_4 with every touched net keeping its wire (698 moved, 2.46%; repeated byte for byte)",-3.9,-7.3,+10.9,8 edges over by 9 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_7,wqs_slice,"ECO, as eco_route_4 padded by 3 sites (995 moved, 3.51%)",-41.2,-1547.4,+11.0,8 edges over by 9 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_8,wqs_slice,"ECO, as eco_route_4 at density 0.6 (984 moved, 3.47%)",-11.5,-111.9,+11.0,8 edges over by 9 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_9,wqs_slice,"ECO, as eco_route_6 with repair on global routes to 20 ps (1,090 moved, 3.84%)",-35.5,-63.0,+11.0,-,0 router,-,wqs_slice_eco_4.rst
eco_route_10,wqs_slice,"ECO, as eco_route_6 with repair on global routes to 40 ps (1,047 moved, 3.69%)",+59.9,0,+10.9,-,0 router,-,wqs_slice_eco_4.rst
eco_route_11,wqs_slice,"ECO, as eco_route_6 with repair of the routed layout to 15 ps (856 moved, 3.02%)",+39.6,0,+10.9,8 edges over by 9 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_12,wqs_slice,"ECO, as eco_route_6 with repair of the routed layout to 30 ps (937 moved, 3.30%)",+42.9,0,+11.1,8 edges over by 9 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_13,wqs_slice,"ECO, as eco_route_6 with repair of the routed layout to 10 ps (867 moved, 3.06%)",+51.2,0,+11.0,8 edges over by 9 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_14,wqs_slice,"ECO, as eco_route_6 with repair of the routed layout to 5 ps (FAIL: 2 router violations after the second route)",-,-,-,8 edges over by 9 tracks,2 router,-,wqs_slice_eco_4.rst
eco_route_15,wqs_slice,"ECO stage as committed, repair to 15 ps (856 moved, 3.02%; final DEF equal to eco_route_11)",+39.6,0,+10.9,8 edges over by 9 tracks,0 router,-,wqs_slice_eco_4.rst
eco_route_16,wqs_slice,"ECO, as eco_route_11 with the routed repair held to cells of the same footprint (layout unchanged)",+39.6,0,+10.9,8 edges over by 9 tracks,0 router,-,wqs_slice_eco_4.rst
release_1_3,all,"make signoff with --release from a clean checkout of 6fdeeb5 (FAIL: wqs_slice-eco electrical, slew 0.329 ns on two moved untouched nets, and record, setup +58.9 against +34.1 ps; wqs_slice and wqs_top PASS, frozen layouts unchanged)",+58.9 (ECO slice),0,+9.3 (ECO slice),-,0 router,"4,250.0 um2 (ECO slice)",release_1_3.rst
eco_route_17,wqs_slice,"ECO with design repair on the routed layout (not kept: slew 0.330 ns still at u_pipe._1611_/A2; 885 untouched moved, 3.12%)",+65.9,0,+9.4,-,0 router,-,release_1_3.rst
eco_route_18,wqs_slice,"ECO stage, routed repair to 15 ps on the SPEF read back, two untouched nets freed for design repair (900 untouched moved, 3.17%; make eco-slice equal, DEF 42d041df0f52)",+7.4,0,+8.7,-,0 router,-,wqs_slice_eco_5.rst
eco_route_19,wqs_slice,"ECO, as eco_route_18 with the routed repair to 5 ps (1,027 untouched moved, 3.62%; not kept)",+5.9,0,+8.8,-,0 router,-,wqs_slice_eco_5.rst
slice_eco_signoff_s21,wqs_slice,"sign-off of the ECO slice of eco_route_18 with --record (SIGNOFF PASS, 30 checks; slew within limits)",+24.7,0,+9.4,-,0 router,"4,248.2 um2",wqs_slice_eco_5.rst
flat_eco_s21,flat,"flat timing of the frozen top on the ECO slice of eco_route_18 (every slice budget closed; fabric in 599.0, out 598.6 of 620 ps)",+7.4,0,+7.7,-,-,-,wqs_slice_eco_5.rst
top_eco_signoff_s21,wqs_top,"sign-off of the frozen top on the ECO slice of eco_route_18 with --record (SIGNOFF PASS, 31 checks)",+51.6,0,+7.7,-,0 router,"5,819.2 um2",wqs_slice_eco_5.rst
eco_held_0,wqs_slice,"ECO detailed route with every untouched net held as special wiring (trial, pin access failed: 170 pins shut in by frozen M2)",-,-,-,-,-,-,wqs_slice_eco_5.rst
eco_held_1,wqs_slice,"ECO detailed route with untouched nets held except 1,583 over the routed pins (trial; 653 of them moved)",-,-,-,-,116 router,-,wqs_slice_eco_5.rst
eco_held_2,wqs_slice,"as eco_held_1 with 984 more freed near its markers (trial; 1,032 moved)",-,-,-,-,71 router,-,wqs_slice_eco_5.rst
release_1_3b,all,"make signoff with --release from a clean checkout of 250257d (all four SIGNOFF PASS, own checks pass, frozen layouts unchanged; untouched nets 3.17% open), then make handoff handoff-eco",+24.7 (ECO slice),0,+9.4 (ECO slice),-,0 router,"4,248.2 um2 (ECO slice)",release_1_3b.rst
drop_split_1_3,wqs_top,"bump-fed drop of release 1.3 split by layer (make drop-split-top; equals sign-off's 8.56 and 9.17 mV as laid out)",-,-,-,-,-,-,top_grid_m8.rst
top_grid_a,wqs_top,"grid stage to GDS with M8 0.58 um every 1.62 um, 1.04 um gaps (first routes overflow 3,915 tracks, then 0; 986 hold buffers)",+31.0 (flow extraction),0,+9.4 (flow extraction),0,0 router,"5,813.4 um2",top_grid_m8.rst
top_grid_check_a,wqs_top,"make grid-check-top on top_grid_a (grid PASS at global route and routed; power, IR PASS: VDD 1.474%, VSS 1.615%)",-,-,-,-,-,-,top_grid_m8.rst
drop_split_a,wqs_top,"bump-fed drop of top_grid_a split by layer (equals sign-off's 10.32 and 11.31 mV as laid out)",-,-,-,-,-,-,top_grid_m8.rst
slice_ir_a,wqs_slice,"power and IR of the frozen slice fed at top_grid_a's stacked vias (1,638 a rail): VDD 0.54%, VSS 0.47%",-,-,-,-,-,-,top_grid_m8.rst
slice_eco_ir_a,wqs_slice,"power and IR of the ECO slice fed at top_grid_a's stacked vias: VDD 0.54%, VSS 0.47%",-,-,-,-,-,-,top_grid_m8.rst
flat_timing_10,flat,"flat timing of top_grid_a with the frozen slice (every slice budget closed; fabric in 583.6, out 603.0 of 620 ps)",+31.0,0,+9.4,-,-,-,top_grid_m8.rst
flat_eco_5,flat,"flat timing of top_grid_a with the ECO slice (every slice budget closed; fabric in 581.0, out 602.9 of 620 ps)",+7.4,0,+9.4,-,-,-,top_grid_m8.rst
top_signoff_11,wqs_top,"sign-off of top_grid_a with --record (SIGNOFF PASS, 30 checks; drop VDD 1.474%, VSS 1.615%; 0 M8.S.8 markers, 107,426 stock markers in 14 rules)",+42.9,0,+9.4,0,0 router,"5,813.4 um2",top_grid_m8.rst
top_eco_signoff_4,wqs_top,"partial sign-off of top_grid_a on the ECO slice (slack, power, size, routing, placement) with --record",+42.9,0,+9.4,0,-,"5,813.4 um2",top_grid_m8.rst
drop_split_slice_1_3,wqs_slice,"the frozen slice's drop fed at release 1.3's stacked vias, split by layer (make drop-split-slice; 3.66 and 3.06 mV)",-,-,-,-,-,-,top_grid_m8.rst
drop_split_slice_a,wqs_slice,"the frozen slice's drop fed at top_grid_a's stacked vias, split by layer (3.75 and 3.27 mV, equal to slice_ir_a)",-,-,-,-,-,-,top_grid_m8.rst
drc_1_3_s1,wqs_top,"drc of release 1.3's top in a second draw of windows (--seed 1): 124,503 stock markers, 177 M8.S.8",-,-,-,-,0 judged,-,top_grid_m8.rst
drc_1_3_s2,wqs_top,"drc of release 1.3's top in a third draw (--seed 2): 123,504 stock markers, 177 M8.S.8",-,-,-,-,0 judged,-,top_grid_m8.rst
drc_a_s1,wqs_top,"drc of top_grid_a in a second draw (--seed 1): 107,210 stock markers, 0 M8.S.8",-,-,-,-,0 judged,-,top_grid_m8.rst
drc_a_s2,wqs_top,"drc of top_grid_a in a third draw (--seed 2): 106,463 stock markers, 0 M8.S.8",-,-,-,-,0 judged,-,top_grid_m8.rst
top_straps_3,wqs_top,"make ir-straps-top on top_grid_a: every M9 strap fed, local drop VDD 0.856%, VSS 0.910% at the slices' middle lines",-,-,-,-,-,-,top_grid_m8.rst
release_1_4,all,"make signoff with --release from a clean checkout of 2cbaf9c (all four SIGNOFF PASS, own checks pass, 15 of 15 targets before and after the ECO, M8.S.8 0; frozen and ECO slices unchanged; untouched nets 3.17% open), then make handoff handoff-eco",+42.9 (top),0,+9.4 (top),0,0 router,"5,813.4 um2 (top)",release_1_4.rst
slice_timing_1,wqs_slice,"sign-off --only timing with scan_en free in shift: PASS, 26,912 endpoints timed (21,940 before)",+84.5,0,+8.7,-,-,-,scan_enable_timing.rst
top_timing_1,wqs_top,"sign-off --only timing with scan_en free in shift: PASS, 50,635 endpoints timed (41,404 before)",+42.9,0,+9.4,-,-,-,scan_enable_timing.rst
flat_timing_11,flat,"flat timing of release 1.4's layouts with scan_en timed in shift, judged: 184 rows pass; scan_en +8,935.5 ps setup, +17.7 ps hold at FF, 586.4 of 1,000 ps used",+31.0,0,+9.4,-,-,-,scan_enable_timing.rst
flat_fails_1,flat,"make flat-timing-check-fails: 7 of 7 spoiled copies of flat_timing_11's sessions caught",-,-,-,-,-,-,scan_enable_timing.rst
eco_func_1,wqs_slice,"ECO stage in func mode, as in release 1.4: ECO DEF 42d041df0f52 again",+7.4 (stage),0,+8.7,0,0 router,-,scan_enable_timing.rst
eco_flow_1,wqs_slice,"ECO stage in the layout flow's mode: routed repair held at -52.6 ps on net564, which the router lengthened from 213 to 383 um",-52.6 (stage),-100.8,+8.9,0,0 router,-,scan_enable_timing.rst
eco_flow_2,wqs_slice,"eco_flow_1 with the nets of failing paths freed for timing repair: nothing changed",-52.6 (stage),-100.8,+8.9,0,0 router,-,scan_enable_timing.rst
eco_flow_3,wqs_slice,"untouched nets on failing paths that the router lengthened routed again (net564, 154 um): untouched nets moved 965 of 28,361 (3.40%), cells moved 0.00%",+9.6 (stage),0,+8.9,0,0 router,-,scan_enable_timing.rst
slice_timing_2,wqs_slice,"slice_timing_1 again with --record",+84.5,0,+8.7,-,-,-,scan_enable_timing.rst
top_timing_2,wqs_top,"top_timing_1 again with --record",+42.9,0,+9.4,-,-,-,scan_enable_timing.rst
slice_eco_signoff_s22,wqs_slice-eco,"whole sign-off of eco_flow_3 with --record: SIGNOFF PASS",+21.9,0,+9.3,0,0,"4,242.2 um2",scan_enable_timing.rst
top_eco_timing_s22,wqs_top-eco,"sign-off --only timing on eco_flow_3's views with --record: PASS",+42.9,0,+9.4,-,-,-,scan_enable_timing.rst
flat_eco_6,flat,"flat timing on eco_flow_3, judged: 184 rows pass; scan_en +8,933.7 ps, +17.7 ps at FF, 583.9 ps used",+9.5,0,+9.4,-,-,-,scan_enable_timing.rst
release_1_5,all,"make signoff with --release from a clean checkout of d2b3286 (all four SIGNOFF PASS, own checks pass, flat judged 184 rows before and after the ECO, targets 16 passed and 1 open; frozen slice and top unchanged, new ECO slice; untouched nets 3.40% open), then make handoff handoff-eco and make targets-check-fails",+42.9 (top),0,+9.4 (top),0,0 router,"5,813.4 um2 (top)",release_1_5.rst
