init_partition_outline $bank_master
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]

# banks
set banks [instances_of $bank_master]
if {[llength $banks] != [llength $bank_orients]} {
  utl::error FLW 4 "expected [llength $bank_orients] $bank_master macros, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set macro_y [expr {$core_bottom + floor(($core_top - $core_bottom - $macro_height) / $row_height) * $row_height}]
set pair_width [expr {2 * $macro_width + $pin_channel}]
set blocked {}
set pair 0
foreach {west east} $banks {west_orient east_orient} $bank_orients {
  set center [expr {$core_width * (2 * $pair + 1) / 4.0}]
  set west_x [expr {$core_left + [snap [expr {$center - $pair_width / 2.0}] $site_width]}]
  set east_x [expr {$west_x + $macro_width + $pin_channel}]
  place_macro -macro_name [$west getName] -location [list $west_x $macro_y] -orientation $west_orient -exact
  place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation $east_orient -exact
  lappend blocked [list [expr {$west_x - $macro_halo}] [expr {$west_x + $macro_width + $macro_halo}]]
  lappend blocked [list [expr {$east_x - $macro_halo}] [expr {$east_x + $macro_width + $macro_halo}]]
  incr pair
}

# the clock pin in the middle of the north edge, between the bank pairs, where the tree starts;
# command pins between the macros, facing their address pins
set spans [free_spans $core_left $core_right $blocked]
set clock_x [snap [expr {$core_left + $core_width / 2.0}] $site_width]
place_side_pin north clk $clock_x $pin_layer_vertical
place_edge_pins north [ports_matching $north_pins] [spans_without $spans $clock_x 1.0] $pin_layer_vertical

# south edge: test and control first, then each lane's bits interleaved across the buses
set lane_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_pins $lane_select\[$lane\]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    foreach bus $lane_buses {
      lappend lane_pins $bus\[$bit\]
    }
  }
}
set head_pins [ports_matching $south_head_pins]
set pitch [expr {$core_width / ([llength $head_pins] + [llength $lane_pins])}]
set head_end [expr {$core_left + $pitch * [llength $head_pins]}]
place_edge_pins south $head_pins [list [list $core_left $head_end]] $pin_layer_vertical
place_edge_pins south $lane_pins [list [list $head_end $core_right]] $pin_layer_vertical
