# partitions' clock distribution: a buffer beside the port drives every partition pin, and the wire
# is buffered along its length. The top's own tree is then delayed until its flops meet the
# partitions' flops, whose latency inside the partition comes from the partition's routed layout,
# and a partition still early gets buffers at its pin.
set latency [dict create]
foreach module $partitions {
  set file [open build/$module/reports/clock_latency.txt]
  dict set latency $module [lindex [regexp -inline -line {^mean_ps (\S+)} [read $file]] 1]
  close $file
}
set master [[ord::get_db] findMaster $clock_root_buffer]
set buffer [odb::dbInst_create $block $master clkbuf_partitions]
$buffer setLocation $pin_x $pin_y
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block clk_partitions]
$net setSigType CLOCK
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $net
foreach iterm $partition_clocks {
  $iterm connect $net
}
detailed_placement
repair_clock_nets -max_wire_length $partition_clock_wire
estimate_parasitics -placement

proc partition_flop_arrival {iterm latency} {
  set module [[[$iterm getInst] getMaster] getName]
  return [expr {[get_property [get_pins [$iterm getName]] arrival_max_rise] + [dict get $latency $module]}]
}
proc top_flop_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

set target 0.0
foreach iterm $partition_clocks {
  set target [expr {$target + [partition_flop_arrival $iterm $latency]}]
}
set target [expr {$target / [llength $partition_clocks]}]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set gates {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
    lappend gates $iterm
  }
}
for {set stage 0} {$stage < $clock_delay_stages_max && [top_flop_arrival] < $target - $clock_delay_step_ps / 2} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master clkbuf_top_delay_$stage]
  $delay setLocation $pin_x $pin_y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_top_delay_$stage]
  $net setSigType CLOCK
  foreach iterm $gates {
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  estimate_parasitics -placement
}
utl::info FLW 24 [format "top flops at %.1f ps after %d delay stages, partitions' flops at %.1f ps" \
  [top_flop_arrival] $stage $target]
set top_arrival [top_flop_arrival]
foreach iterm $partition_clocks {
  set name [string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]
  for {set stage 0} {$stage < $clock_delay_stages_max && [partition_flop_arrival $iterm $latency] < $top_arrival - $clock_delay_step_ps} {incr stage} {
    set delay [odb::dbInst_create $block $delay_master clkbuf_${name}_delay_$stage]
    lassign [$iterm getAvgXY] -> x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_${name}_delay_$stage]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$delay findITerm Y] connect $net
    estimate_parasitics -placement
  }
  utl::info FLW 25 [format "%s pin at %.1f ps, its flops at %.1f ps" [[$iterm getInst] getName] \
    [get_property [get_pins [$iterm getName]] arrival_max_rise] [partition_flop_arrival $iterm $latency]]
}
