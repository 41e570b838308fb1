# outline from the partitions: slices in a row on the south strip, control across the north band
set block [ord::get_db_block]
set slices [lmap name $slice_instances {$block findInst $name}]
set ctrl [$block findInst $ctrl_instance]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set ctrl_width [ord::dbu_to_microns [[$ctrl getMaster] getWidth]]
set ctrl_height [ord::dbu_to_microns [[$ctrl getMaster] getHeight]]
# partitions stand on the partition grid, where their M5 pins meet the top's M5 tracks
set first_x [expr {ceil($die_margin / $partition_grid - 1e-6) * $partition_grid}]
set step [expr {floor(($slice_width + $partition_channel) / $partition_grid + 1e-6) * $partition_grid}]
set partition_channel [expr {$step - $slice_width}]
set core_width [expr {ceil(($first_x - $die_margin + ([llength $slices] - 1) * $step + $slice_width) / $site_width - 1e-6) * $site_width}]
set core_height [snap [expr {$strip_height + $slice_height + $band_gap + $ctrl_height + $north_channel}] $row_height]
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
utl::info FLW 3 [format "partitions %.2f x %.2f and %.2f x %.2f um; core %.2f x %.2f um" \
  $slice_width $slice_height $ctrl_width $ctrl_height $core_width $core_height]

# partitions
set slice_y [expr {$core_bottom + $strip_height}]
set index 0
foreach slice $slices {
  set x [expr {$first_x + $index * $step}]
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0 -exact
  incr index
}
set ctrl_x [expr {round(($core_left + ($core_width - $ctrl_width) / 2.0) / $partition_grid) * $partition_grid}]
set ctrl_y [expr {$core_top - $ctrl_height - $north_channel}]
place_macro -macro_name [$ctrl getName] -location [list $ctrl_x $ctrl_y] -orientation R0 -exact

# north: issue west of control, release east of it, clock and reset at its west corner, where their buffers
# find rows. allocation sits between issue and the corner, because control's allocation pins are at its
# west end
set ctrl_right [expr {$ctrl_x + $ctrl_width}]
set corner_left [expr {$ctrl_x - $macro_halo - $clock_pin_span}]
set alloc_left [expr {$corner_left - $alloc_pin_span}]
place_edge_pins north [ports_matching $north_west_pins] [list [list $core_left $alloc_left]] $pin_layer_vertical
place_edge_pins north [ports_matching $north_alloc_pins] [list [list $alloc_left $corner_left]] $pin_layer_vertical
place_edge_pins north [ports_matching $north_middle_pins] [list [list $corner_left [expr {$ctrl_x - $macro_halo}]]] $pin_layer_vertical
place_edge_pins north [ports_matching $north_east_pins] [list [list $ctrl_right $core_right]] $pin_layer_vertical

# west: the register port beside the band. no cell stands beside slice 0, so each chain's ports go where
# its scan stage and its partition's pins are: the slices' and the top's clk chains by the strip, control's
# and the csr_clk chain by the channel under control
proc chain_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[string match {scan_in*} [$mterm getName]]} {
      incr count
    }
  }
  return $count
}
set slice_chains [expr {[llength $slices] * [chain_count $slice_master]}]
set ctrl_chains [chain_count [$ctrl getMaster]]
set chain_total [llength [get_ports scan_in*]]
set strip_scan {}
set channel_scan {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < $slice_chains || ($chain >= $slice_chains + $ctrl_chains && $chain < $chain_total - 1)} {
    lappend strip_scan {*}$pair
  } else {
    lappend channel_scan {*}$pair
  }
}
lappend channel_scan scan_en scan_mode
set band_bottom [expr {$slice_y + $slice_height}]
set channel_top [expr {$band_bottom + $band_gap}]
place_edge_pins west $strip_scan [list [list $core_bottom [expr {$slice_y + $scan_pin_rise}]]] $pin_layer_horizontal
place_edge_pins west $channel_scan [list [list [expr {$band_bottom - $scan_pin_rise}] $channel_top]] $pin_layer_horizontal
place_edge_pins west [ports_matching {csr_*}] [list [list $channel_top $core_top]] $pin_layer_horizontal

# south: each lane's bits straight under the slice pins they feed, the rest under the middle channel
set placed {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    continue
  }
  if {$bus in $lane_buses} {
    set width [expr {32 * $lanes_per_slice}]
  } elseif {$bus eq $lane_select} {
    set width $lanes_per_slice
  } else {
    continue
  }
  set slice [lindex $slices [expr {$bit / $width}]]
  set box [[$slice findITerm "$bus\[[expr {$bit % $width}]\]"] getBBox]
  place_side_pin south $name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $pin_layer_vertical
  lappend placed $name
}
set rest {}
foreach name [ports_matching {opd_* wb_*}] {
  if {$name ni $placed} {
    lappend rest $name
  }
}
set middle [expr {[llength $slices] / 2}]
set channel_left [expr {$first_x + $middle * $slice_width + ($middle - 1) * $partition_channel}]
place_edge_pins south $rest [list [list $channel_left [expr {$channel_left + $partition_channel}]]] $pin_layer_vertical
