source [file join [file dirname [info script]] open.tcl]
open_corners $build_dir/5_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# the tree builder would give the macros a tree of their own, far ahead of the flops,
# so their clock pins leave the netlist here and join the finished tree below
set block [ord::get_db_block]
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

# the clock port drives a long wire to the partition gate, so it gets a strong buffer at the pin
set port [$block findBTerm clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_root_buffer \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_port -net_name clk_port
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
