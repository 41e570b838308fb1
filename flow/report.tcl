source [file join [file dirname [info script]] open.tcl]
set stage $::env(STAGE)
open_stage $build_dir/$stage.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# slow corner with on-chip variation; the memories have a typical view only, so they take a further derate
set_clock_uncertainty -setup $setup_uncertainty_ps [all_clocks]
set_timing_derate -early [expr {1 - $ocv_derate}]
set_timing_derate -late [expr {1 + $ocv_derate}]
set memories [get_lib_cells -quiet [lmap master $macro_masters {string cat */$master}]]
if {[llength $memories]} {
  set_timing_derate -cell_delay -early [expr {(1 - $ocv_derate) * (1 - $macro_derate)}] $memories
  set_timing_derate -cell_delay -late [expr {(1 + $ocv_derate) * (1 + $macro_derate)}] $memories
}
estimate_parasitics -placement

# cells and area
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 macros 0 L 0 R 0 SL 0 scan_flops 0 flops 0 clock_gates 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt
  dict incr counts $vt
  if {[string match SDFH* $name]} {
    dict incr counts scan_flops
  } elseif {[regexp {^(DFF|ASYNC)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set report $build_dir/reports/$stage.txt
set file [open $report.tmp w]
puts $file "$level $stage"
puts $file [format "core %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $file "cells [dict get $counts cells] (scan flops [dict get $counts scan_flops], other flops [dict get $counts flops],\
  clock gates [dict get $counts clock_gates], buffers [dict get $counts buffers]), taps [dict get $counts taps],\
  macros [dict get $counts macros]"
puts $file [format "threshold voltage LVT %d RVT %d SLVT %d, SLVT share %.1f%%" [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
puts $file [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $file [format "setup at SS, ideal clocks: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [expr {1e12 * min(0, [sta::worst_slack_cmd max])}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [sta::endpoint_violation_count max]]
puts $file "constraints [expr {[file exists constraints/$level.func.sdc] ? "constraints/$level.func.sdc" : "missing, bare clock"}],\
  uncertainty $setup_uncertainty_ps ps, derate [expr {100 * $ocv_derate}]% and [expr {100 * $macro_derate}]% more on memories"
puts $file ""
close $file
sta::redirect_file_append_begin $report.tmp
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
file rename -force $report.tmp $report
puts [exec head -8 $report]
