set partitions {}

# floorplan
set utilization 0.52
set aspect_ratio [expr {136.0 / 130.0}]
# buffers and resizing of placement, as measured on the first placed runs
set place_growth 0.08
set min_core_height 110.0
set max_routing_layer M6
set supply_pin_layer M6

# banks in two facing pairs along the north edge, pins on the left edge of an upright macro
set bank_master fakeram_256x128
set bank_orients {MY R0 MY R0}
set pin_channel 10.8

# pins
set north_pins {rst cmd_* fill_* disp_*}
set south_head_pins {scan_en scan_in* scan_out* opd_stage_ready wb_valid wb_size* wb_part*}
set lane_buses {opd_a opd_b opd_c wb_data}
set lane_select wb_lanes
set lanes 4

# scan
set scan_domains {clk all}

# clock tree
# the banks' clock pins run ahead of the flops, which helps the read path and the banks' input hold
set macro_clock_lead_ps 40

# routing
# logic packed between the two bank pairs overflowed global routing at the platform's 0.25
set route_adjustment 0.10
