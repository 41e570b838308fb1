# ECO on the routed database: slew and capacitance, setup and hold are repaired on the extracted
# parasitics, with the clock tree left as it is. Cells that the round does not touch stay where they
# are, and only the nets whose pins changed or moved lose their wires.
source [file join [file dirname [info script]] open.tcl]

source [file join [file dirname [info script]] eco_common.tcl]

# the repair bounds of the route stage hold here too, where a level sets them
foreach {name route_name} {eco_setup_args repair_setup_args eco_hold_args repair_hold_args} {
  if {![info exists $name]} {
    set $name [expr {[info exists $route_name] ? [set $route_name] : {}}]
  }
}
open_eco_session $build_dir/$eco_in
rename_clashing_nets
set block [ord::get_db_block]

read_parasitics $build_dir/$eco_spef
report_state before

# snapshot of each cell's master and place, and of each routed net's pins
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set routed_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# fill is taken out for the new and moved cells and put back in its old places afterwards, so that
# the kept wires meet the same decaps as before and only the gaps beside changed cells get new fill
set fill_masters [lmap name $fill_cells {[ord::get_db] findMaster $name}]
set old_fill {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [$inst getMaster]] >= 0} {
    lappend old_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# cells that were there before the round stay put while the new and changed ones are legalised
proc legalise {} {
  global block cells
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
        [lrange [dict get $cells $name] 1 2] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalise

# a tie cell that ended far from its only load moves beside it: the tree stage moves the top's
# first-level clock gates to their sinks after placement has set their ties, so that the core gate's
# enable ran 350 um from its TIEHI at 766 ps (run top-0552)
set moved_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  lassign [$inst getLocation] tie_x tie_y
  if {$found && abs($x - $tie_x) + abs($y - $tie_y) > [block_dbu 20.0]} {
    $inst setLocation $x $y
    incr moved_ties
  }
}
utl::info FLW 53 "$moved_ties tie cells move beside their loads"

# a clock buffer whose sinks see more than the slew limit moves to the middle of its sinks. The tree
# stage left the free branch's north leaf buffer 70 um south of its ten gate copies, which saw up to
# 122.6 ps at SS through that wire while the buffer's own output switched in 36.7 ps (run top-eco-1000,
# read on top-final-1059's extraction); its input net, one pin, takes the length instead. The ECO rounds
# do not otherwise change the clock tree, and the next round times the move on its extraction. A level
# may turn the step off with eco_move_clock_buffers 0
if {![info exists eco_move_clock_buffers]} {
  set eco_move_clock_buffers 1
}
# The last round of a chain (ECO_OUT 8_eco) moves no clock buffer and no slew driver: a move hands the
# driver's wire to its input net, which only a later round's extraction can time and repair. The top's fourth
# round in run top-0427 aimed place9959, the driver of place9958's input net, at the middle of its loads,
# inside control's outline, and the legaliser set it down on control's north edge 10 um west of where it
# stood: place9958/A went from 208.4 to 325.9 ps and setup from +8.91 to -0.47 ps on rst_reg to
# writeback_valid_reg through both buffers (sign-off run signoff-0627). The
# slice's third revision round in run slice-eco-0339 moved place13620 by 51 um, and its input came back at
# 153.1 ps against 90 ps (signoff-0607). The partitions' base fourth rounds and control's third revision
# round moved nothing
set eco_last_round [expr {$eco_out eq "8_eco"}]
if {$eco_last_round} {
  utl::info FLW 69 "the last round moves no clock buffer and no slew driver"
}
# A buffer that drives other clock buffers sets the balance between their branches and stays where the
# tree stage put it: the top's trunk is laid from the clock pin, each leg timed against a partition's
# insertion, and in run top-0326 the third round moved its root, clkbuf_trunk_root, 76 um from the pin to
# the middle of its two sinks (clkbuf_trunk_centre/A had been at 124.0 ps). After that round's route setup
# was -63.14 ps on 721 endpoints (TNS -17,527 ps), from +8.94 ps with none failing before it. The buffers
# that the rounds moved before (the top's clkbuf_2_*_0_clk_core_north) drive gate copies and load cells only
proc drives_clock_buffers {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && [string match clkbuf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
# a cell by its timing name: a bus bit's brackets may be escaped in the one name and not in the other
# (the top's scan_in_stage[16]_reg, whose plain name the database does not hold)
proc block_inst {name} {
  set block [ord::get_db_block]
  set plain [string map {\\ {}} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 74 "cell $name is not in the database"
}
set clock_slew_report ""
if {$eco_move_clock_buffers && !$eco_last_round} {
  with_output_to_variable clock_slew_report { report_check_types -max_slew -violators }
}
set moved_clock_buffers {}
foreach line [split $clock_slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $drivers]]]
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]] ||
      [dict exists $moved_clock_buffers [$driver getName]] || [drives_clock_buffers $driver]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found && [$iterm getInst] ne $driver} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > [block_dbu 10.0]} {
    $driver setLocation $x $y
    dict set moved_clock_buffers [$driver getName] [list $driver_x $driver_y $x $y]
  }
}
dict for {name move} $moved_clock_buffers {
  utl::info FLW 54 "clock buffer $name moves from ([join [lrange $move 0 1] {, }]) to ([join [lrange $move 2 3] {, }]) dbu"
}
utl::info FLW 55 "[dict size $moved_clock_buffers] clock buffers move to the middle of their sinks"

# a register that misses setup takes a later clock when every register on its leaf clock net has
# room for it: a clock buffer goes in ahead of them all. Control's activity_reg, alone behind its own
# gate, was clocked 44 ps before the mean and missed by 5.1 ps after the third round of eco-0600, with
# 19 ps of hold to spare at its scan input and 573 ps of setup after it. The buffer is a BUFx2 of the
# clock tree's threshold, about 15 ps at SS and 8 ps at FF, and the leaf's registers must keep 15 ps
# of hold at their inputs and 60 ps of setup at their outputs
if {![info exists eco_skew_buffer]} {
  set eco_skew_buffer BUFx2_ASAP7_75t_SL
  set eco_skew_hold_room 15.0
  set eco_skew_setup_room 60.0
}
set skew_cell [lindex [get_lib_cells */$eco_skew_buffer] 0]
with_output_to_variable setup_report {
  report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
}
set skewed {}
foreach line [split $setup_report "\n"] {
  if {![regexp {^(\S+)/D\s} $line -> register] || [llength [get_pins -quiet $register/CLK]] == 0} {
    continue
  }
  set leaf [get_nets -of_objects [get_pins $register/CLK]]
  if {[dict exists $skewed [get_full_name $leaf]]} {
    continue
  }
  set sinks [get_pins -of_objects $leaf -filter "direction == input"]
  set room 1
  foreach sink $sinks {
    set cell [get_cells -of_objects $sink]
    if {[get_full_name $sink] ne "[get_full_name $cell]/CLK" || ![string match *DF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      set room 0
      break
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input && name != CLK"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $eco_skew_hold_room} {
        set room 0
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $eco_skew_setup_room} {
        set room 0
      }
    }
  }
  if {$room} {
    insert_buffer -buffer_cell $skew_cell -net $leaf -load_pins $sinks -buffer_name eco_skew
    dict set skewed [get_full_name $leaf] 1
  }
}
utl::info FLW 51 "[dict size $skewed] leaf clock nets take a clock buffer ahead of their registers"

# slew, capacitance and fanout, then setup and hold, on the extracted parasitics; the nets that the
# round makes or changes have none until the next extraction, which the second round reads. Slew is
# repaired to 10% under the limit, because a net next to a changed cell can come back longer from the
# router (eco-0136: 141.8 ps grew to 178.4 ps on a net that the round did not touch)
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 10
}
# a cell that drives a net over the limit is first swapped for a stronger one of its kind: that mends the
# slew without a new net, which the round could not time until the next extraction. In run eco-0400
# control's issue inputs, a BUFx2 each for 14 loads at 188.7 ps, got slew buffers from repair_design
# instead, and its setup went from -7.3 to -32.4 ps on those paths. Each driver takes the smallest size
# of its kind and threshold that brings every load under the target without taking its own inputs over
# it; a buffer or inverter that no size mends takes the strongest (BUFx12f, INVx8), and other cells stay
# for repair_design. Scan flops and clock gates count as their kind, though synthesis may not pick them. The next stepping's 90 ps limit found 331 nets over it in the slice, 119 of them
# driven by scan flops and 135 by buffers, and taking every buffer to the strongest loaded the nets
# before them: 742 pins were then over the target and repair_design added 1,179 buffers (eco-rev-1146)
proc pins_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
proc size_ladder {master} {
  if {![regexp {^([A-Z][A-Z0-9]*?)x([0-9p]+f?)_ASAP7_75t_(\w+)$} $master -> kind size vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set ladder {}
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
    set name [get_property $cell name]
    if {![regexp "^${kind}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name] || [dict exists $ladder $name]} {
      continue
    }
    if {![string match SDF* $name] && ![string match ICG* $name] &&
        [llength [lmap pattern $::dont_use {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area} {
      dict set ladder $name $cell_area
    }
  }
  return [lmap {name cell_area} [lsort -stride 2 -index 1 -real $ladder] {set name}]
}
# a buffer or inverter that no size mends moves to the middle of its loads, as the clock buffers do, when
# that is more than 10 um away. In run clean-1356 the slice's BUFx12f place10715 drove nine loads over
# 36 x 40 um from one corner of them, 133.1 ps at the far load after four rounds, and repair_design,
# which times new buffers without wire, added none; its input net, one pin, takes the length instead
set moved_drivers {}
proc move_to_loads {name} {
  global moved_drivers
  set inst [block_inst $name]
  set xs {}
  set ys {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  # a driver of one load only hands its wire to its input net by moving: the top's crossing repeaters,
  # BUFx12f a planned distance apart, moved onto their next repeater in run top-2312's first round.
  # Such a net is left to repair_design, which buffers it
  if {[llength $xs] < 2} {
    return 0
  }
  # where a level's rounds leave clock buffers in place (eco_move_clock_buffers 0, the revision), this
  # move leaves them too: the slice's second revision round in run slice-eco-0035 moved
  # clkbuf_4_2__f_clk_slice 41 um here, as the clock-buffer rule had done in run slice-eco-2224
  if {!$::eco_move_clock_buffers && [string match clkbuf_* $name]} {
    return 0
  }
  # nor does a buffer that drives other clock buffers move here (drives_clock_buffers above), nor any
  # driver in the last round
  if {[drives_clock_buffers $inst] || $::eco_last_round} {
    return 0
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] inst_x inst_y
  if {abs($x - $inst_x) + abs($y - $inst_y) <= [block_dbu 10.0]} {
    return 0
  }
  $inst setLocation $x $y
  dict set moved_drivers $name [list $inst_x $inst_y $x $y]
  utl::info FLW 60 "slew driver $name moves from ($inst_x, $inst_y) to ($x, $y) dbu"
  return 1
}
# a net of one load that no size of its driver mends takes a repeater halfway between its driver and its
# load. The top's crossing repeaters stand 69 to 73 um apart in the channels between the slices, and the
# router took some of their nets round 178 to 212 um of wire (4.1 to 6.9 kOhm): 29 loads stayed over
# 120 ps after four rounds, up to 325.9 ps (sign-off run signoff-0627), since repair_design estimates a
# net from its pins' span and finds nothing to buffer, and moving the driver only hands the wire to its
# input net. The repeater halves the span on each side, and the next round's extraction times both
# halves. A level turns it on with eco_split_single_loads 1; the last round adds none, since no round
# after it would time the new nets
if {![info exists eco_split_single_loads]} {
  set eco_split_single_loads 0
}
set split_nets {}
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set strong_drivers {}
set left_drivers 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit]} {
    continue
  }
  set target [expr {$limit * (1.0 - $eco_slew_margin / 100.0)}]
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[dict exists $strong_drivers $name] || [dict exists $moved_clock_buffers $name]} {
      continue
    }
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set input_before [pins_slew $inputs]
    set chosen ""
    set ladder [size_ladder $master]
    foreach candidate $ladder {
      replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
      if {[pins_slew $loads] <= $target && [pins_slew $inputs] <= max($target, $input_before)} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq "" && [regexp {^(BUF|INV)x[0-9]+[a-z]*_ASAP7_75t_(\w+)$} $master -> kind vt]} {
      set chosen [expr {$kind eq "BUF" ? "BUFx12f" : "INVx8"}]_ASAP7_75t_$vt
      # a BUFx24 that placement chose keeps its size rather than step down to BUFx12f (control's place5826
      # in run clean-1356)
      if {[get_property [lindex [get_lib_cells */$chosen] 0] area] <= [get_property [lindex [get_lib_cells */$master] 0] area]} {
        set chosen ""
      }
    }
    if {$chosen eq "" && [regexp {^(BUF|INV)x} $master] && [move_to_loads $name]} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set strong_drivers $name $master
    } elseif {$chosen eq "" && $eco_split_single_loads && !$eco_last_round && [llength $loads] == 1 &&
              ![string match clkbuf_* $name] && ![drives_clock_buffers [block_inst $name]]} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set split_nets [get_full_name $net] [list $name $master [get_full_name $driver] [get_full_name $loads]]
    } elseif {$chosen eq ""} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      if {[llength $ladder]} {
        incr left_drivers
      }
    } else {
      replace_cell $inst [lindex [get_lib_cells */$chosen] 0]
      dict set strong_drivers $name $chosen
    }
  }
}
utl::info FLW 48 "[dict size $strong_drivers] slew drivers take a stronger size of their kind or move, $left_drivers are left to repair_design"
utl::info FLW 59 "[dict size $moved_drivers] strongest slew drivers move to the middle of their loads"
# the driver's output pin and its one load, as the database places them
proc split_ends {driver_name} {
  set inst [block_inst $driver_name]
  set output [$inst getFirstOutput]
  set ends {}
  foreach iterm [list $output {*}[[$output getNet] getITerms]] {
    if {$iterm eq $output && [llength $ends] > 0 || $iterm ne $output && ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend ends $x $y
  }
  if {[llength $ends] != 4} {
    utl::error FLW 71 "net of $driver_name: [expr {[llength $ends] / 2}] ends found, a driver and one load expected"
  }
  return $ends
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name split} $split_nets {
  lassign $split driver_name master driver_pin load_pin
  lassign [split_ends $driver_name] x0 y0 x1 y1
  set vt [expr {[regexp {_ASAP7_75t_(\w+)$} $master -> found_vt] ? $found_vt : "R"}]
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  set repeater [insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$vt] 0] -net $net_name \
    -location [list $x $y] -buffer_name eco_split]
  utl::info FLW 72 "net $net_name ($driver_name to $load_pin, [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]] um apart) takes [get_full_name $repeater] at ([format %.2f $x], [format %.2f $y]) um"
}
utl::info FLW 70 "[dict size $split_nets] nets of one load that no driver size mends take a repeater halfway"
repair_design -slew_margin $eco_slew_margin

# repair_design sizes its new buffers for nets it sees without wire; once routed, a BUFx3 that it put
# on a net of seven loads over 70 um drove it at 207 ps in the slice's second round (eco-0440), so every
# new buffer takes the strongest drive of its kind
set strengthened 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $cells [$inst getName]] && ![string match eco_skew* [$inst getName]] && [regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_(\w+)$} $master -> vt] &&
      $master ne "BUFx12f_ASAP7_75t_$vt"} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$vt] 0]
    incr strengthened
  }
}
utl::info FLW 50 "$strengthened new slew buffers take the strongest drive"
legalise
# setup is repaired by sizing, threshold and pin swaps only: a buffer or clone makes a net that the
# extraction does not know, and in run eco-0007 a clone estimated without wire came out 80 ps slower.
# The repair aims 10 ps over zero, since the changed cells' nets come back from the router a few ps
# slower (eco-0440: control's second round estimated -2.8 ps and measured -7.3 ps); on control's
# final layout of eco-0440 that reached +4.6 ps where sizing alone had stopped at -2.8 ps
# A round whose setup already meets leaves it: in run clean-1356 control's fourth round sized 15 cells
# and swapped 10 pins for margin at +4.9 ps, and the incremental global route of their 69 nets then
# stopped with GRT-0116
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 10
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_gate_cloning -skip_buffering -skip_buffer_removal -setup_margin $eco_setup_margin \
    -max_passes 200 {*}$eco_setup_args
} else {
  utl::info FLW 58 "setup meets before the round's repair, which leaves it"
}

# shift mode times hold from the reset ports, which the tester drives on the clock there and test mode's
# bypass takes to the registers; the func constraints that the rounds read leave it untimed, since the
# resets are asynchronous in operation. In run top-timing-1130 rst_n reached the first flop of its
# synchronizer 32.1 ps short of hold at SS in shift mode, the only hold miss. Before it repairs hold,
# the round takes back the func constraints' hold exception on those ports and gives them shift mode's
# hold budget, no delay after the clock's mean arrival (constraints/drf_top.shift.sdc). OpenROAD has no
# reset_path command, so the exception is taken back through OpenSTA's own call
namespace eval ::sta {
  proc eco_reset_hold_from {ports} {
    array set keys [list -from $ports]
    set arg_error 0
    set from [parse_from_arg keys arg_error]
    reset_path_cmd $from {} NULL min
  }
}
set shift_hold_ports {}
foreach {port clock} {rst_n clk csr_rst_n csr_clk} {
  if {[llength [get_ports -quiet $port]] && [llength [get_clocks -quiet $clock]]} {
    sta::eco_reset_hold_from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    lappend shift_hold_ports $port
  }
}
utl::info FLW 56 "hold timed from [llength $shift_hold_ports] reset ports as in shift mode: $shift_hold_ports"
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin_ps
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_args
legalise
check_placement -verbose

# a net keeps its wires unless the round changed its pins, or moved or resized a cell on it
proc changed_cell {inst} {
  global cells
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    return 1
  }
  lassign [dict get $cells $name] master x y orient
  return [expr {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation] ||
    $orient ne [$inst getOrient]}]
}
set changed {}
foreach inst [$block getInsts] {
  if {[changed_cell $inst]} {
    dict set changed [$inst getName] 1
  }
}
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {![dict exists $routed_pins [$net getName]] ||
    [dict get $routed_pins [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  } else {
    incr kept
  }
}
# the repairs' own moves and reconnections take the wires off some nets before this point, so the
# count is of every net that was routed at the start and has no wire now
set unwired 0
dict for {name pins} $routed_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr unwired
  }
}
utl::info FLW 43 "$unwired routed nets lose their wires ($rerouted here), $kept keep them"
# the level's own router settings hold here too: given the lowest free layers, the top's first round
# took its repeated wires over the slices round by the channels, up to 88.7 fF (run top-0552)
if {![info exists global_route_args]} {
  set global_route_args {}
}
global_route -end_incremental -congestion_report_file $build_dir/reports/${eco_out}_congestion.rpt {*}$global_route_args

# old fill that overlaps no new or moved cell goes back, and only the gaps beside those cells get new fill
set changed_boxes {}
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  dict lappend changed_boxes [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set refilled 0
foreach fill $old_fill {
  lassign $fill name master x y orient
  set master [[ord::get_db] findMaster $master]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $changed_boxes $y]} {
    foreach box [dict get $changed_boxes $y] {
      lassign $box left box_right box_top
      if {$left < $right && $x < $box_right} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr refilled
  }
}
utl::info FLW 44 "$refilled of [llength $old_fill] fill cells back in place"

# the fill is placed and the level routed in a session of its own, since the placer's grid in
# this one still lacks the fill that was put back
write_stage ${eco_out}_place.odb
