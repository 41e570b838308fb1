set partitions {drf_slice drf_ctrl}

# floorplan
set max_routing_layer M7
set supply_pin_layer M9
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set ctrl_instance u_ctrl
set partition_channel 9.72
set strip_height 12.15
set band_gap 9.72
set macro_halo 1.08

# placement: repair buffers on wires across a partition have to move off it
set place_displacement {100 100}

# pins
set north_west_pins {iss_*}
set north_middle_pins {clk rst_n}
set clock_pin_span 4.32
set north_east_pins {rel_* alc_*}
set west_pins {csr_* scan_*}
set lane_buses {opd_a opd_b opd_c wb_data}
set lane_select wb_lanes
set lanes_per_slice 4

# scan: the top's own chains take the last scan ports, in this order
set scan_domains {clk 6 csr_clk 1}
