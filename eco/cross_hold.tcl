# The top revision's fourth round (eco/eco.mk): the repair step of eco/eco.tcl, with one rule more after
# its hold repair. A partition input that another partition's output drives takes a hold buffer at the top
# when its hold slack by the partitions' views is under 12 ps.
#
# Reason: on such a wire the errors of two views add. After the revision's three rounds in run rev-1819,
# the own checks' flat timing at FF (run eco-own-2310, both partitions' netlists and parasitics) found
# control's fill_slot[1]_reg to slice 1's u_wbuf.fill_target[1]_reg at -2.8 ps and fill_slot[0] at +0.1 ps
# with the stepping's 10 ps of uncertainty, where a session on the same database with the views gave slice
# 1's pins fill_slot[1] and fill_slot[0] +8.1 and +9.6 ps: 10.9 and 9.5 ps apart. Of the 10.9 ps, control's
# view puts the output 5.6 ps later than the flat netlist's output buffer switches, and the rest lies in
# the slice's view of its hold. The round's hold repair, which reads the views, saw nothing to repair there.
# Paths between partitions through top cells, and every other hold path, are as the flat timing reads them.
#
# The rule runs in the last round only, so that the partitions' revisions and the top's base, whose rounds
# run eco/eco.tcl and flow/eco.tcl unchanged, are not touched by it. The new buffer's nets are routed by
# the round's route session and timed by the sign-off's extraction; no later round times them, which holds
# for every change of a last round. Its setup cost is read there: the two pins had 636 and 644 ps of setup
# slack after the buffer in the same session, timed without the new nets' wire.
set ::eco_cross_hold_margin 12.0
set ::eco_cross_hold_cell BUFx2_ASAP7_75t_R

proc ::eco_cross_hold {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partition_insts {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::partitions [[$inst getMaster] getName]] >= 0} {
      dict set partition_insts [$inst getName] 1
    }
  }
  # every such pin is listed before any buffer goes in, so that a new buffer is not taken for a driver
  set pins {}
  dict for {name _} $partition_insts {
    foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver_inst [get_full_name [get_cells -of_objects $driver]]
        if {$driver_inst eq $name || ![dict exists $partition_insts $driver_inst]} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} {
          utl::error FLW 89 "[get_full_name $pin]: no hold slack to read"
        }
        if {$slack < $::eco_cross_hold_margin} {
          lappend pins [list $pin $slack $driver]
        }
      }
    }
  }
  set cell [lindex [get_lib_cells */$::eco_cross_hold_cell] 0]
  foreach item $pins {
    lassign $item pin slack driver
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      utl::error FLW 90 "[get_full_name $pin] has no place in the layout"
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_cross_hold]
    utl::info FLW 91 "[get_full_name $pin] from [get_full_name $driver], hold slack [format %.2f $slack] ps by the\
      views, takes [get_full_name $buffer] ($::eco_cross_hold_cell): [format %.2f [get_property $pin slack_min]] ps,\
      setup [format %.2f [get_property $pin slack_max]] ps, without the new nets' wire"
  }
  utl::info FLW 92 "[llength $pins] partition inputs that another partition drives take a hold buffer\
    (hold slack under $::eco_cross_hold_margin ps by the views)"
}

# the rule follows the round's hold repair, ahead of its legalisation, check and reroute
rename ::repair_timing ::flw_eco_repair_timing
proc ::repair_timing {args} {
  set result [uplevel 1 [list ::flw_eco_repair_timing {*}$args]]
  if {[lsearch -exact $args -hold] >= 0} {
    ::eco_cross_hold
  }
  return $result
}

if {$::env(ECO_STEP) ne "repair" || $::env(ECO_OUT) ne "8_eco"} {
  puts stderr "eco/cross_hold.tcl runs the last round's repair step only (ECO_STEP=repair ECO_OUT=8_eco)"
  exit 1
}
source [file join [file dirname [file normalize [info script]]] eco.tcl]
