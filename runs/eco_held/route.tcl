source flow/kit.tcl
foreach lef $kit_lef_files { read_lef $lef }
foreach master {fakeram_256x64 fakeregfile_128x64} { read_lef [macro_lef_file $master] }
read_def build/scratch/eco_sn2/scratch.def
set block [ord::get_db_block]
set specials 0
foreach net [$block getNets] { if {[$net isSpecial]} { incr specials } }
puts "special nets $specials"
read_guides build/scratch/eco_sn2/touched.guide
set channel [open build/scratch/eco_sn2/scratch.def.freed]
set freed [string trim [read $channel]]
close $channel
detailed_route -output_drc build/scratch/eco_sn2/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 -first_nets $freed
write_def build/scratch/eco_sn2/routed.def
write_db build/scratch/eco_sn2/routed.odb
