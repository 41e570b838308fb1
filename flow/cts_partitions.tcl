# partitions' clock distribution: each partition pin gets a net of its own from a buffer beside the
# port, buffered along its length. The top's own tree is then delayed until its flops meet the
# partitions' flops, whose latency inside the partition comes from the partition's routed layout,
# and a partition still early gets delay in front of its buffer.
set latency [dict create]
foreach module $partitions {
  set file [open build/$module/reports/clock_latency.txt]
  dict set latency $module [lindex [regexp -inline -line {^mean_ps (\S+)} [read $file]] 1]
  close $file
}

set master [[ord::get_db] findMaster $clock_root_buffer]
set partition_buffers {}
foreach iterm $partition_clocks {
  set name [string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend partition_buffers $buffer
}

# repeaters can land over a partition, where only a long move finds a row
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length $partition_clock_wire
detailed_placement -max_displacement {300 100}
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
    if {[string is double -strict $arrival] && abs($arrival) < 1e4} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

# the top's own tree waits for the partitions' flops
set target 0.0
foreach iterm $partition_clocks {
  set target [expr {$target + [partition_flop_arrival $iterm $latency]}]
}
set target [expr {$target / [llength $partition_clocks]}]
set gates {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $partition_buffers} {
    lappend gates $iterm
  }
}
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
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
set top_arrival [top_flop_arrival]
utl::info FLW 24 [format "top flops at %.1f ps after %d delay stages, partitions' flops at %.1f ps" \
  $top_arrival $stage $target]

# a partition still early takes delay in front of its buffer, beside the port
foreach iterm $partition_clocks buffer $partition_buffers {
  set name [string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]
  for {set stage 0} {$stage < $clock_delay_stages_max && [partition_flop_arrival $iterm $latency] < $top_arrival - $clock_delay_step_ps} {incr stage} {
    delay_pin [$buffer findITerm A] clkbuf_${name}_delay
    estimate_parasitics -placement
  }
}
detailed_placement -max_displacement {300 100}
estimate_parasitics -placement
foreach iterm $partition_clocks {
  utl::info FLW 25 [format "%s pin at %.1f ps, its flops at %.1f ps" [[$iterm getInst] getName] \
    [get_property [get_pins [$iterm getName]] arrival_max_rise] [partition_flop_arrival $iterm $latency]]
}
