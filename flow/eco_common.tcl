# an ECO round reads ECO_IN (a routed database in the build folder, 7_route.odb by default) and writes
# ECO_OUT.odb (8_eco by default); a second round takes the first round's database and the extraction
# that its route session wrote, so that it repairs what the first round's new nets brought
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "7_route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "8_eco"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "reports/${eco_out}_in.spef"}]

# three corners: setup at the slow one, the clock slew target at the typical one, hold at the fast one
proc open_eco_corners {file} {
  global tech_lef cell_lefs platform_dir partitions
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow typical fast
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach module $partitions {
    read_lef [partition_view $module lef]
  }
  foreach corner {slow typical fast} {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    foreach module $partitions {
      read_liberty -corner $corner [partition_view $module $corner]
    }
  }
  read_db $file
}
# one session on a database, with the constraints and the clocks propagated
proc open_eco_session {file} {
  global platform_dir dont_use min_routing_layer max_routing_layer min_clock_layer
  open_eco_corners $file
  set ::clock_tree_built 1
  read_constraints
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  global_connect
}

# parasitics from a separate extraction: extract_parasitics alters the wires of the database it
# runs on, and the router then reads the kept wires as half a million violations (runs/eco.rst)
proc read_parasitics {file} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $file
  }
}

proc report_state {tag} {
  utl::info FLW 40 "ECO $tag"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
  utl::info FLW 57 "ECO $tag: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    endpoints failing, [sta::max_slew_violation_count] pins over the slew limit"
}


# a net that bears an instance's name (the tree stage's delay buffers and the top's trunk repeaters)
# loses its parasitics when a SPEF is read back, so that the top's trunk was timed without wire in
# run top-0552's ECO round; such nets take a suffix, as the final stage gives them
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  utl::info FLW 52 "$renamed nets named after an instance take the suffix _net"
}
