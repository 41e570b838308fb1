set partitions {drf_slice drf_ctrl}

# floorplan
set max_routing_layer M7
set supply_pin_layer M9

# M8 and M9 straps: width, spacing, pitch and offset in um. The bumps feed M9 50 um apart, and with
# 1.6 um straps every 21.6 um the drop from them was estimated at 3.5% on VDD and 4.2% on VSS against
# the top's 2.4% (runs/ir-bumps.rst). M8 and M9 both stop at their 2.0 um maximum width (rules M8.W.5
# and M9.W.5), and straps over 1 um wide keep 1.0 um apart, so M9 takes a pair every 6.0 um, the
# closest pitch that spacing allows (estimated at 1.9% on VDD and 2.1% on VSS)
set top_straps {
  M8 {2.0 1.0 10.8 4.0}
  M9 {2.0 1.0 6.0 4.0}
}
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set ctrl_instance u_ctrl
set partition_channel 9.72
# the partitions' M5 pins lie on their own M5 tracks, so each partition's origin is a multiple of
# 0.432 um, which is both the M5 pitch (0.048) and the site width (0.054) times a whole number
set partition_grid 0.432
set strip_height 12.15
set band_gap 9.72
# rows above control for the wires between its north pins and the north stages beside it; flush with
# the edge, global routing overflowed there by 17,323 (run signoff-1405)
set north_channel 9.72
set macro_halo 1.08

# placement: repair buffers on wires across a partition have to move off it
set place_displacement {100 100}

# pins
set north_west_pins {iss_*}
set north_alloc_pins {alc_*}
set alloc_pin_span 30.0
set north_middle_pins {clk rst_n}
set clock_pin_span 4.32
set north_east_pins {rel_*}
set west_pins {csr_* scan_*}
set scan_pin_rise 12.0
set lane_buses {opd_a opd_b opd_c wb_data}
set lane_select wb_lanes
set lanes_per_slice 4

# scan: the top's own chains take the last scan ports, in this order
set scan_domains {clk 6 csr_clk 1}

# scan stage: plain flops between the partition chains and their ports, kept out of the top's chains.
# synthesis names the output stage after its port (scan_out[3]_reg)
set scan_stage_flops {scan_in_stage?[0-9]* scan_out?[0-9]*}
set scan_stage_reach 20.0

# placement: registers that drive a pin of every slice wait in the row by those pins, midway between them.
# control reads the operand stage's ready with over 300 ps to spare, so the slices set its place
set slice_fanout_registers {opd_stage_ready_reg writeback_valid_slices_reg}

# clock tree: the top's sinks lie mostly in the south strip, far from the clock pin, so its
# first-level gates stand at their sinks' centre
set first_gate_at_sinks 1
# the top's clock wires run up to 550 um, estimated on M7, whose resistance is two thirds of M5's
set clock_wire_layer M7
# a leaf clock buffer more than 20 um away from its loads moves to their middle after the tree
# stage (flow/tree_leaves.tcl)
set tree_leaf_reach 20.0
# clock nets route on M6 and M7 only. Given M4 to M7, global routing left the trunk off M7, its
# legs came about 20 ps slower each at SS than estimated, and the top's flops 80 ps later
set min_clock_layer M6

# clock regions (x and y from, x and y to, um): the south strip below each slice, the scan stages on
# the west edge, and the rest. Each takes its own copy of the first-level gate
set clock_regions {
  south0 {0 0 148.07 40}
  south1 {148.07 0 299.70 40}
  south2 {299.70 0 451.33 40}
  south3 {451.33 0 600 40}
  north_west {0 40 148.07 250}
  north {148.07 40 600 250}
}

# clock trunk: junctions (name, parent, x, y in um) in the channel above the slices (y 168.21) and in
# those between them (x 148.07 and 451.33), so that the four slice pins and the four south regions
# hang at equal lengths of wire from the centre. Each load (pin or region) names its junction.
# Repeaters 80 um apart gave the slices' pins 248 ps at SS, which leaves control's pin, padded to
# wait for the slices' deeper trees, far over 250 ps
set clock_trunk {
  centre root 299.70 168.21
  west centre 148.07 168.21
  east centre 451.33 168.21
  west_strip west 148.07 7.02
  east_strip east 451.33 7.02
}
set clock_trunk_loads {
  u_ctrl root
  north centre
  north_west west
  u_slice0 west
  u_slice1 west
  u_slice2 east
  u_slice3 east
  south0 west_strip
  south1 west_strip
  south2 east_strip
  south3 east_strip
}
# Repeaters at most 100 um apart give each leg from the root to the centre (150.3 um), from the centre
# to the west and east junctions (151.6 um) and from the west junction to the north-west region (145 um)
# a repeater halfway. At 160 um one BUFx24 drove each of them whole, and the trunk's pins came to
# 111.8 ps at SS on the final layout and to 136.9 ps in the revision, against the next stepping's
# 90 ps, which the revision cannot mend without a new clock buffer (trial trunk-0519: no trunk pin
# over 85 ps after detailed route)
set clock_repeater_distance 100
# BUFx24 repeaters reach the slices' pins 10 to 30 ps sooner at SS than BUFx12
set clock_trunk_buffer BUFx24_ASAP7_75t_SL

# registers that serve the south strip wait there during global placement (name, x in um): the south
# pins' reset copy, placed by the north pins, reached opd_valid and wb_ready 220 ps late at global
# route, and the operand stage's reset copy feeds its gate enables (probe top-gr-0355)
set strip_registers {reset_south_n_reg 299.70 rst_operand_reg 299.70}

# global route takes layers by their resistance: given the lowest free layers, the repeated wire from
# the write-back stage to control's scalar word ran on M2 and M5 and missed by 153 ps; with
# -resistance_aware it met with 104 ps to spare, at no overflow (probe top-gr-0355)
set global_route_args {-resistance_aware}

# The installed global router stops in its 3D maze step with "heap underflow" (GRT-0183) when it routes
# again, incrementally, a net that a repair changed. Run top-2110 stopped so in the global-route stage,
# in repair_design on the global route's estimate (net9957: a BUFx5 from placement's repair ahead of a
# crossing repeater and five gates, in the channel between slices 1 and 2). Trials of that stage on the
# same tree database (runs/top-setup.rst) stopped the same way with the route's resistance-aware mode
# off for the incremental steps, and a whole new global route after the stop ended in GRT-0116, since
# the router's state after the stop is not sound. The router's tracker gives this as a fault of the 3D
# maze step (OpenROAD issues 10156 and 10273), which pull request 11404 mends upstream, after the
# installed release. A whole route of the same nets passes. So at the top, once a session has timed on
# the global route's estimate, repair_design (slew and capacitance) times on the placement estimate,
# and each incremental route is one whole global route with the same options, after which the stage's
# own estimate_parasitics -global_routing times the new route; repair_timing still times on the global
# route's estimate. Sessions that never time on that estimate (every other stage, and the ECO rounds)
# are left as they are. Synthesis reads this file too, in a Tcl without these commands.
if {[info commands ::global_route] ne "" && [info commands ::flw_global_route] eq ""} {
  set ::flw_groute_session 0
  set ::flw_parasitics ""
  rename ::estimate_parasitics ::flw_estimate_parasitics
  proc ::estimate_parasitics {args} {
    set ::flw_parasitics [lindex $args 0]
    if {$::flw_parasitics eq "-global_routing"} {
      set ::flw_groute_session 1
    }
    return [uplevel 1 [list ::flw_estimate_parasitics {*}$args]]
  }
  foreach command {repair_design} {
    rename ::$command ::flw_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {$::flw_parasitics eq "-global_routing"} {
        utl::info FLW 64 "COMMAND times on the placement estimate (GRT-0183 at the top)"
        estimate_parasitics -placement
      }
      return [uplevel 1 [list ::flw_COMMAND {*}$args]]
    }]
  }
  rename ::global_route ::flw_global_route
  proc ::global_route {args} {
    flw_route_over_partitions
    if {!$::flw_groute_session} {
      return [uplevel 1 [list ::flw_global_route {*}$args]]
    }
    if {[lsearch -exact $args -start_incremental] >= 0} {
      return
    }
    set end [lsearch -exact $args -end_incremental]
    if {$end >= 0} {
      utl::info FLW 65 "the incremental global route runs as a whole global route (GRT-0183 at the top)"
      set args [lreplace $args $end $end]
    }
    return [uplevel 1 [list ::flw_global_route {*}$args]]
  }

  # The top routes over the partitions on M7 (the specification's Floorplan), whose abstracts block M1
  # to M6 and leave M7 free. With M2 to M7 as its range, the installed global router gave M7 no free
  # track over control: on the routed stage's database of run clean-1545 the capacity and usage that it
  # wrote for the gcells over control were 9 and 9 on M7, against 9 and 3 beside control, and all 27
  # nets of one load from the band below control to its north side went round its ends, 178 to 212 um
  # for 69 to 73 um apart (the top's slew open item, runs/top-setup.rst). With M8 in the range at no
  # capacity (its adjustment 1.0), the same global route took every one of the 27 straight over control
  # on M7, left M8 empty and had no overflow (probes m7-2153 and m8-2200). So every global route of the top runs with
  # M8 in its range and none of M8's tracks, and the detailed router keeps to M7 as its top layer
  set ::flw_over_partitions 0
  proc ::flw_route_over_partitions {} {
    if {$::flw_over_partitions} {
      return
    }
    set ::flw_over_partitions 1
    set_routing_layers -signal $::min_routing_layer-$::route_over_partitions_layer \
      -clock $::min_clock_layer-$::route_over_partitions_layer
    set_global_routing_layer_adjustment $::route_over_partitions_layer 1.0
    utl::info FLW 75 "global route takes $::route_over_partitions_layer into its range with no capacity, so that $::max_routing_layer stays free over the partitions"
  }
  # the detailed router takes its layers from set_routing_layers (DRT-0510), so it gets M7 back
  rename ::detailed_route ::flw_detailed_route
  proc ::detailed_route {args} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
    set ::flw_over_partitions 0
    return [uplevel 1 [list ::flw_detailed_route {*}$args]]
  }
}
# the layer above the top's routing range, which only the global router's range takes, at no capacity
set route_over_partitions_layer M8

# the tree reaches a partition's clock pin by 240 ps at most at the slow corner, 10 ps under the budget
# of the top's tree to the partition pins, for the wire that routing adds to the estimate
set clock_pin_arrival_max 240.0

# ECO rounds: a net of one load that no size of its driver mends takes a repeater halfway between its
# driver and its load (flow/eco.tcl). The channels' crossing repeater nets that the router detoured stay
# over the slew limit otherwise (sign-off run signoff-0627: 29 pins, up to 325.9 ps)
set eco_split_single_loads 1
