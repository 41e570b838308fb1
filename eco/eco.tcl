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
if {$step eq "repair" && [info commands ::flw_eco_repair_design] eq ""} {
  rename ::repair_design ::flw_eco_repair_design
  proc ::repair_design {args} {
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
      utl::info FLW 66 "no pin is over the slew or capacitance limit, so repair_design is not run"
      return
    }
    return [uplevel 1 [list ::flw_eco_repair_design {*}$args]]
  }
}

source $root/flow/$script
