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
