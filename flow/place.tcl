source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/5_1_gplace.odb
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports
repair_design
detailed_placement -max_displacement $place_displacement

# setup repair with ideal clocks
repair_timing -setup
detailed_placement -max_displacement $place_displacement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_stage 5_place.odb
