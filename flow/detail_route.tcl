source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/7_1_groute.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# fill goes in ahead of the router, which then sees the decaps' M1 shapes
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/7_route_antenna.txt
report_design_area
write_stage 7_route.odb
