source [file join [file dirname [info script]] open.tcl]
open_corners $build_dir/5_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# clock gates: the partition-level ones, clocked straight from the port, stand beside the clock pin
set block [ord::get_db_block]
set port [$block findBTerm clk]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set partition_gate [[ord::get_db] findMaster $partition_gate_cell]
set leaf_gate [[ord::get_db] findMaster $leaf_gate_cell]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $port_net} {
    $inst swapMaster $partition_gate
    $inst setLocation $pin_x $pin_y
    $inst setPlacementStatus PLACED
    utl::info FLW 23 "partition gate [$inst getName] placed at the clock pin"
  } else {
    $inst swapMaster $leaf_gate
  }
}
detailed_placement
estimate_parasitics -placement

# at the top, the partitions' clock pins leave the port's net here and get their own distribution
# once the top's tree is built
set partition_clocks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $partitions} {
    lappend partition_clocks $iterm
    $iterm disconnect
  }
}

# the tree builder would give the macros a tree of their own, far ahead of the flops,
# so a macro whose clock net also reaches flops leaves the netlist here and joins the
# finished tree below. A macro alone behind a leaf gate of its own keeps it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    set shared 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        set shared 1
      }
    }
    if {!$shared} {
      utl::info FLW 22 "[$inst getName] keeps its own clock gate"
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend macro_clocks [list $iterm [$driver getInst] [[$driver getMTerm] getName]]
      }
    }
    $iterm disconnect
  }
}

clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean flop arrival at the slow corner
set total 0.0
set count 0
foreach pin [get_pins [all_registers -clock_pins]] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set macro_target [expr {$total / max(1, $count) - $macro_clock_lead_ps}]
utl::info FLW 20 [format "mean clock arrival %.1f ps over %d flops, macro target %.1f ps" \
  [expr {$total / max(1, $count)}] $count $macro_target]

# partitions' clock distribution: a buffer beside the port drives every partition pin, and the wire
# is buffered along its length. The top's own tree is then delayed until its flops meet the
# partitions' flops, whose latency inside the partition comes from the partition's routed layout,
# and a partition still early gets buffers at its pin.
if {[llength $partition_clocks]} {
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
}

# each macro takes a buffer of its own on the net of its branch that brings it nearest its target,
# and further buffers next to the macro while it still runs more than a few ps ahead;
# the macros move in step, since every trial needs the parasitics estimated afresh
set master [[ord::get_db] findMaster $clock_root_buffer]
set taps {}
foreach entry $macro_clocks {
  lassign $entry iterm driver driver_pin
  set nets [list [[$driver findITerm $driver_pin] getNet]]
  set arrivals [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set arrival [get_property [get_pins [$load getName]] arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival < $macro_target} {
        dict set arrivals $net [expr {max($arrival, [dict exists $arrivals $net] ? [dict get $arrivals $net] : 0)}]
      }
      set inst [$load getInst]
      if {[[$inst getMaster] getName] in $clock_buffers && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  # the gate's own output net is left alone, since a tap there slows the gate for the whole branch
  if {[dict size $arrivals] > 1} {
    dict unset arrivals [lindex $nets 0]
  }
  set candidates [lsort -real -decreasing -stride 2 -index 1 $arrivals]
  if {![llength $candidates]} {
    set candidates [list [lindex $nets 0] 0.0]
  }
  set name [string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $master clkbuf_${name}_0]
  set net [odb::dbNet_create $block clknet_${name}_0]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend taps [dict create iterm $iterm name $name buffer $buffer candidates $candidates \
    delay $clock_tap_delay_ps tried {} done 0 tap NULL tap_arrival 0.0]
}

for {set trial 0} {$trial < 4} {incr trial} {
  set moved 0
  for {set index 0} {$index < [llength $taps]} {incr index} {
    set tap [lindex $taps $index]
    if {[dict get $tap done]} {
      continue
    }
    set net [lindex [dict get $tap candidates] end-1]
    set net_arrival [lindex [dict get $tap candidates] end]
    foreach {candidate arrival} [dict get $tap candidates] {
      if {$arrival <= $macro_target - [dict get $tap delay]} {
        set net $candidate
        set net_arrival $arrival
        break
      }
    }
    if {$net in [dict get $tap tried]} {
      dict set tap done 1
      lset taps $index $tap
      continue
    }
    set buffer [dict get $tap buffer]
    [$buffer findITerm A] disconnect
    foreach output [$net getITerms] {
      if {[$output isOutputSignal]} {
        $buffer setLocation {*}[[$output getInst] getLocation]
      }
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    dict lappend tap tried $net
    dict set tap tap $net
    dict set tap tap_arrival $net_arrival
    lset taps $index $tap
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  for {set index 0} {$index < [llength $taps]} {incr index} {
    set tap [lindex $taps $index]
    set arrival [get_property [get_pins [[dict get $tap iterm] getName]] arrival_max_rise]
    if {abs($arrival - $macro_target) < 8} {
      dict set tap done 1
    }
    dict set tap delay [expr {$arrival - [dict get $tap tap_arrival]}]
    lset taps $index $tap
  }
}

for {set stage 1} {$stage < 8} {incr stage} {
  set added 0
  foreach tap $taps {
    set iterm [dict get $tap iterm]
    if {[get_property [get_pins [$iterm getName]] arrival_max_rise] >= $macro_target - 8} {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    set name [dict get $tap name]
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_${name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

foreach tap $taps {
  set pin [get_pins [[dict get $tap iterm] getName]]
  utl::info FLW 21 [format "%s taps %s at %.1f ps, arrives at %.1f ps" [get_full_name $pin] \
    [[dict get $tap tap] getName] [dict get $tap tap_arrival] [get_property $pin arrival_max_rise]]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# port budgets now count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# setup at the slow corner, then hold at the fast one with a margin for timing at the top
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_stage 6_cts.odb
