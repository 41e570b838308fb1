# The top's leaf clock buffers: one that stands away from its loads moves to their middle.
#
# The tree builder sets each buffer of the top's region trees at a branch point of its own H-tree, so
# that the north region's leaf buffers, each driving nine or ten of the free branch's gate copies,
# stood some 70 um south of them. The copies' clock pins then saw up to 135 ps at SS through that wire
# while the buffers' own outputs switched in under 40 ps (trial trunk-0519, read on its detailed
# route), over the next stepping's 90 ps, and the revision may neither add a clock buffer nor change
# the tree's topology. At the middle of its loads a buffer hands the length to its input net, which its
# parent, a stronger buffer with two loads, drives. Buffers that drive other clock buffers set the
# balance between branches, and the trunk sets it between the partitions, so both stay where they are.
source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/6_cts.odb
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set reach [block_dbu $tree_leaf_reach]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_trunk_* $name]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
      continue
    }
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$leaf || ![llength $xs]} {
    continue
  }

  # distance from the buffer to the box of its loads
  lassign [$inst getLocation] inst_x inst_y
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set outside [expr {max(0, $x_min - $inst_x, $inst_x - $x_max) + max(0, $y_min - $inst_y, $inst_y - $y_max)}]
  if {$outside <= $reach} {
    continue
  }
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  $inst setLocation $x $y
  incr moved
  utl::info FLW 87 [format "clock buffer %s, %.1f um from its %d loads, moves from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $name [expr {double($outside) / [$block getDbUnitsPerMicron]}] [llength $xs] \
    [expr {double($inst_x) / [$block getDbUnitsPerMicron]}] [expr {double($inst_y) / [$block getDbUnitsPerMicron]}] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
utl::info FLW 88 "$moved leaf clock buffers move to the middle of their loads"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -violators
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_stage 6_cts.odb
