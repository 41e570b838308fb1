# One step of the next stepping's ECO on a level, run by eco/eco.mk. The flow's scripts read
# constraints/LEVEL.func.sdc, build/kit and the partitions' views from the working directory, so
# each step runs inside build/eco/LEVEL, which holds the patched constraints and links to the kit
# and, at the top, to the partitions' ECO views and layouts.
set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set step $::env(ECO_STEP)

# the round works on a copy of the base's database in round/; the final layout and views
# are written beside the constraints
set steps {
  extract  {eco_extract.tcl round}
  repair   {eco.tcl round}
  route    {eco_route.tcl round}
  final    {finish.tcl .}
  abstract {abstract.tcl .}
}
if {![dict exists $steps $step]} {
  puts stderr "unknown ECO step $step"
  exit 1
}
lassign [dict get $steps $step] script build_dir

cd $root/build/eco/$level
foreach mode {func shift} {
  if {![file exists constraints/$level.$mode.sdc]} {
    puts stderr "build/eco/$level/constraints/$level.$mode.sdc is missing"
    exit 1
  }
}
set ::env(BUILD_DIR) $build_dir

# repair bounds of the ECO
# hold buffers stop at 2% of the instances, so that the round stays inside the 4% of cells that the
# stepping may add, resize or move
set eco_settings {
  drf_slice {setup {} hold {-max_buffer_percent 2}}
  drf_ctrl  {setup {} hold {-max_buffer_percent 2}}
  drf_top   {setup {-max_passes 3 -repair_tns 50} hold {-max_buffer_percent 2}}
}
# The slice's revision routes the nets that a round changes with the resistance-aware incremental
# global route, as the top's rounds do (global_route_args in flow/drf_top.tcl). Without it, in runs
# clean-0920 and clean-1545, the first round's reroute gave net13620 2.6 times its base resistance
# (1.43 to 3.72 kOhm) and the macro gate's clock net 30% more (2.38 to 3.09 kOhm), and both stayed over
# 90 ps to the end; with it (trial rgr-1925, the same rounds in a scratch folder) they came back at
# 1.92 and 2.55 kOhm and under the limit, and 6 pins were over after the second round against 15, and
# 4 after the third against 11. Control's revision passed without it and is left as it was
if {$level eq "drf_slice"} {
  set global_route_args {-resistance_aware}
}
set eco_setup_args [dict get $eco_settings $level setup]
set eco_hold_args [dict get $eco_settings $level hold]

# the stepping may change 4% of a level's cells, and the base's rounds' margins (10% of the slew limit,
# 5 ps of hold) cost more than that at the slice: repair_design took every net between 81 and 90 ps and
# added 842 buffers after the drivers' sizing had mended 288 nets, and hold repair then stopped at its
# 1% cap with 558 endpoints under 5 ps of margin (probe slice-rev-1215). The single round keeps 3% of
# the slew limit and 2 ps of hold over the stepping's 10 ps uncertainty
set eco_slew_margin 3
set eco_hold_margin 2

# The revision leaves the clock buffers where they stand. In run slice-eco-2224 the slice's first
# round moved clkbuf_4_2__f_clk_slice by 41 um and a macro gate's buffer by 116 um to the middle of their
# sinks (the rounds' rule for clock pins over the limit); the branch behind the first came some 40 ps
# later, which the round's hold repair, timed before the route, did not see, and 329 hold endpoints
# failed at up to -39.8 ps after it. The base's rounds moved no clock buffer at either partition
set eco_move_clock_buffers 0

# A round with no pin over the slew or capacitance limit by the extraction leaves both alone.
# repair_design also takes nets inside the margin, and times its buffers without wire: in run
# clean-1938 control's third round had no pin over 90 ps, put three buffers on two nets between 87.3
# and 90 ps, and came back from the router with 8 setup endpoints failing (-3.87 ps) and two pins at
# 91.4 ps. Where some pin is over the limit, repair_design runs as before, margin included
#
# A clock cell that a clock port drives directly, with its input over the limit, moves to the middle
# between the port's pin and its own loads. The slice's clock port is on its north edge and the tree's
# root, an ICG and the free branch's delay buffer, stands 75 um south at the middle of the die; from the
# stated BUFx4 port driver that wire reached the two cells at 107.9 and 107.6 ps against 90 ps after the
# first round of run slice-eco-0211, and no size of a cell on the net can mend it, since the port drives it.
# The move keeps the tree's connections, and the whole tree below the root moves later or earlier
# together, so that no path inside the level changes its clock skew. It runs in the round's repair, before
# repair_design, whose wrapper below calls it, and the round's legalisation and reroute take the moved
# cells as they take the others
proc ::eco_port_clock_moves {} {
  set block [ord::get_db_block]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set over {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      dict set over $pin_name 1
    }
  }
  set moved 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set box [$bterm getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal] || ![dict exists $over [string map {\\ {}} $pin_name]]} {
          continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set xs {}
        set ys {}
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $inst} {
            lassign [$load getAvgXY] found x y
            if {$found} {
              lappend xs $x
              lappend ys $y
            }
          }
        }
        if {![llength $xs]} {
          continue
        }
        set loads_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set loads_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set x [expr {($port_x + $loads_x) / 2}]
        set y [expr {($port_y + $loads_y) / 2}]
        lassign [$inst getLocation] inst_x inst_y
        if {abs($x - $inst_x) + abs($y - $inst_y) <= [block_dbu 10.0]} {
          continue
        }
        $inst setLocation $x $y
        incr moved
        utl::info FLW 67 "clock cell [$inst getName] on port [$bterm getName] moves from ($inst_x, $inst_y) to ($x, $y) dbu"
      }
    }
  }
  utl::info FLW 68 "$moved clock cells on clock ports move to the middle between the port and their loads"
}

# The constraints give the ports their budgets against the register nearest the clock's mean arrival
# (at_mean_arrival in the sign-off command's SDC helpers), and that register is chosen when the
# constraints are read. The rounds' session read them before the extraction, so the choice was made on
# arrivals without wire. In run inc-2210 the top's third round took u_operand.g_entry[0].source[1217]_reg
# (290.3 ps at FF once the extraction is read) where the sign-off, on the final layout, took
# writeback_data[376]_reg (281.1 ps): the rounds timed the scan-in ports' hold 9.2 ps later than the
# sign-off, +2.04 ps against -7.16 ps on 152 endpoints (scratch probe ref-0500 on the revision's final
# database). In the revision's repair the extraction is read, after the nets named after an instance
# take their suffix, before the constraints, and the session's later read of the same file is skipped
if {$step eq "repair" && [info commands ::flw_eco_read_sdc] eq ""} {
  set ::eco_early_spef $build_dir/[expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "reports/$::env(ECO_OUT)_in.spef"}]
  set ::eco_spef_reads {}
  rename ::read_spef ::flw_eco_read_spef
  proc ::read_spef {args} {
    if {[lsearch -exact $::eco_spef_reads $args] >= 0} {
      utl::info FLW 79 "read_spef $args: read before the constraints, not again"
      return
    }
    lappend ::eco_spef_reads $args
    return [uplevel 1 [list ::flw_eco_read_spef {*}$args]]
  }
  rename ::read_sdc ::flw_eco_read_sdc
  proc ::read_sdc {args} {
    if {![llength $::eco_spef_reads]} {
      if {![file exists $::eco_early_spef]} {
        utl::error FLW 80 "$::eco_early_spef is missing"
      }
      rename_clashing_nets
      foreach corner {slow typical fast} {
        ::read_spef -corner $corner $::eco_early_spef
      }
      utl::info FLW 81 "the extraction $::eco_early_spef is read before the constraints choose their reference registers"
    }
    return [uplevel 1 [list ::flw_eco_read_sdc {*}$args]]
  }
}

# In the revision's last round a clock cell keeps its size. A new size changes the cell's pins, so the
# router routes its clock net again and the branch behind it arrives earlier or later, which no round
# after the last times: in trial rgr-1925 the slice's third round took clkbuf_4_2__f_clk_slice from
# BUFx12f to BUFx24, its net came back at 117 ps and 23 hold endpoints failed (-11.15 ps). The earlier
# rounds still size clock cells, and the round after each times what it did
if {$step eq "repair" && [info exists ::env(ECO_OUT)] && $::env(ECO_OUT) eq "8_eco" &&
    [info commands ::flw_eco_replace_cell] eq ""} {
  rename ::replace_cell ::flw_eco_replace_cell
  proc ::replace_cell {inst lib_cell} {
    set db_inst [sta::sta_to_db_inst $inst]
    set output [$db_inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" &&
        [get_name $lib_cell] ne [[$db_inst getMaster] getName]} {
      if {![info exists ::eco_kept_clock_sizes] || [lsearch -exact $::eco_kept_clock_sizes [$db_inst getName]] < 0} {
        lappend ::eco_kept_clock_sizes [$db_inst getName]
        utl::info FLW 73 "clock cell [$db_inst getName] keeps its size [[$db_inst getMaster] getName] in the last round"
      }
      return 1
    }
    return [uplevel 1 [list ::flw_eco_replace_cell $inst $lib_cell]]
  }
}

# In the revision's second round, a data net of three loads or more that still has a pin over the limit
# after a whole round and its driver's sizing takes a BUFx12f for its far loads (those more than half
# as far from the driver as its farthest load), at the middle of their span. repair_design times a net
# by its pins' span without the router's detours and finds nothing to buffer on such a net: the slice's
# net10715 (nine loads over 75.8 um, 4.9 kOhm of wire in the base) kept three pins at 90.4 to 116.7 ps
# through all three rounds of trial rgr-1925 with its driver at its strongest size. The first round
# leaves such nets to repair_design, and the last round's extraction times both new nets; a clock net
# is left to the tree, whose topology the revision keeps
proc ::eco_load_splits {} {
  set block [ord::get_db_block]
  with_output_to_variable report { report_check_types -max_slew -violators }
  # the nets first, so that a new buffer's net is not taken again in the same round
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  dict for {net_name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] < 3} {
      continue
    }
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set far_distance 0
    set placed {}
    foreach load $loads {
      set iterm [sta::sta_to_db_pin $load]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set far_distance [expr {max($far_distance, $distance)}]
      lappend placed [list $load $x $y $distance]
    }
    set far {}
    set xs {}
    set ys {}
    foreach entry $placed {
      lassign $entry load x y distance
      if {$distance > $far_distance / 2.0} {
        lappend far $load
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $far] < 1 || [llength $far] == [llength $loads]} {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    set vt [expr {[regexp {_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] -> found_vt] ? $found_vt : "R"}]
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$vt] 0] -net [get_full_name $net] \
      -load_pins $far -location [list $x $y] -buffer_name eco_load_split]
    utl::info FLW 76 "net [get_full_name $net] ([llength $loads] loads, [format %.1f [expr {$far_distance / double($dbu)}]] um to the farthest) gives its [llength $far] far loads to [get_full_name $buffer] at ([format %.2f $x], [format %.2f $y]) um"
  }
}

# In the revision's first and second rounds, a data net with a pin over the limit whose driver is a
# logic cell with no stronger size hands all its loads to a BUFx12f beside that driver. The driver then
# sees one input pin a few um away, and the new buffer, which has the strongest drive, takes the net's
# wire. Without it repair_design puts load-isolation buffers on such a net and the rounds' rule that new
# slew buffers take the strongest drive (FLW-0050) makes them BUFx12f, whose input pins load the driver
# further: in run rev-0305 control's _38408_, an OAI22x1, went from 95.9 ps before the first round to
# 103.3, 104.4 and 108.7 ps after the three rounds, on its three loads, and control's revision was left
# open on them (sign-off signoff-0635). The last round adds none, since no round after it would time
# the new nets; a clock net is left to the tree, and a net with a port to the port's budget
proc ::eco_driver_isolation {} {
  if {$::env(ECO_OUT) ni {8_eco_1 8_eco_2}} {
    return
  }
  set block [ord::get_db_block]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  set isolated 0
  dict for {net_name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] < 1} {
      continue
    }
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master] || [llength [size_ladder $master]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [[$driver getInst] getLocation] x y
    }
    set dbu [$block getDbUnitsPerMicron]
    set vt [expr {[regexp {_ASAP7_75t_(\w+)$} $master -> found_vt] ? $found_vt : "R"}]
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$vt] 0] -net $net_name \
      -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_isolate]
    incr isolated
    utl::info FLW 85 "net $net_name of [[$driver getInst] getName] ($master, no stronger size) gives its [llength $loads] loads to [get_full_name $buffer] beside it"
  }
  utl::info FLW 86 "$isolated nets over the limit whose driver has no stronger size take a buffer beside that driver"
}

# In the slice's first round, a clock buffer that stands among its loads, on a net with a load over the
# limit, moves to the middle of its loads. The slice's clkbuf_4_2__f_clk_slice, a BUFx12f, stands beside four of its six loads, and its
# other two, a leaf buffer and bank 2's tag gate, are 90 um north on M5; they stayed at 91.6 and 91.8 ps
# through all three rounds of run inc-2210. Sizing it was tried first (run rev-0520): a BUFx24 gives them
# 87.6 ps on the same wires, but the new pins send the net to the router again, and it came back with
# 13.4 um of M3 and 9.7 um of M6 beside 87.8 um of M5, 25% more resistance, and 105.1 ps. At the middle
# each side has about 50 um, which leaves room for a worse route. The move keeps the tree's topology;
# the loads beside the old place come some ps later and the far ones sooner, which the second and third
# rounds' extractions time and their hold repair sees. The move is made only in the first round and at
# the slice: the top's trunk buffers set the balance between the partitions' pins and never move, and
# the top's clkbuf_2_1_0_clk_core_north would go some 100 um north to its nine gate copies and move the
# north port registers' clock, where the port-skew limit has no room left (47.35 ps against 47.15 ps in
# inc-2210). Control's revision passes without it
proc ::eco_clock_driver_moves {} {
  if {$::env(ECO_OUT) ne "8_eco_1" || $::level ne "drf_slice"} {
    return
  }
  set block [ord::get_db_block]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      dict set nets [get_full_name $net] $net
    }
  }
  set moved 0
  dict for {net_name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    set drivers {}
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $drivers] != 1 || ![llength $xs]} {
      continue
    }
    set driver [lindex $drivers 0]
    if {![string match clkbuf_* [$driver getName]] || [string match clkbuf_trunk_* [$driver getName]] ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    # only a buffer that stands among its loads: one away from them all would hand its wire to its
    # input net (the slice's bank 0 macro-gate buffer, 85 um from its loads, in the first try of this rule)
    set margin [block_dbu 10.0]
    lassign [$driver getLocation] driver_x driver_y
    if {$driver_x < [tcl::mathfunc::min {*}$xs] - $margin || $driver_x > [tcl::mathfunc::max {*}$xs] + $margin ||
        $driver_y < [tcl::mathfunc::min {*}$ys] - $margin || $driver_y > [tcl::mathfunc::max {*}$ys] + $margin} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $margin} {
      continue
    }
    $driver setLocation $x $y
    incr moved
    utl::info FLW 77 "clock buffer [$driver getName] on $net_name moves from ($driver_x, $driver_y) to ($x, $y) dbu, the middle of its loads"
  }
  utl::info FLW 78 "$moved clock buffers on nets over the limit move to the middle of their loads"
}

if {$step eq "repair" && [info commands ::flw_eco_repair_design] eq ""} {
  rename ::repair_design ::flw_eco_repair_design
  proc ::repair_design {args} {
    ::eco_port_clock_moves
    ::eco_clock_driver_moves
    ::eco_driver_isolation
    if {$::env(ECO_OUT) eq "8_eco_2"} {
      ::eco_load_splits
    }
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
      utl::info FLW 66 "no pin is over the slew or capacitance limit, so repair_design is not run"
      return
    }
    return [uplevel 1 [list ::flw_eco_repair_design {*}$args]]
  }
}

source $root/flow/$script
