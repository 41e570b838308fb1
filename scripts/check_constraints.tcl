source flow/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
set failures 0

proc result {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

read_libraries slow
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl

# constraints: every object they name must exist
set sdc constraints/$level.func.sdc
if {![file exists $sdc]} {
  result 0 constraints "$sdc is missing"
} else {
  utl::teeStringBegin
  set read_ok [expr {![catch {read_sdc $sdc} message]}]
  set log [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $log \n] {
    if {[regexp {WARNING} $line] && [regexp -nocase {not found|no valid objects|no match|unknown|does not exist|matched nothing} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  result $read_ok constraints_read [expr {$read_ok ? $sdc : $message}]
  result [expr {[llength $unmatched] == 0}] constraints_match "[llength $unmatched] names match nothing"
  foreach line [lrange $unmatched 0 19] {
    puts "  $line"
  }
}

# endpoints; scan inputs are timed in the shift mode, where scan_en is 1
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set log [utl::redirectStringEnd]
set shift_sdc constraints/$level.shift.sdc
set shift_timed [expr {[file exists $shift_sdc] && [regexp {set_case_analysis\s+1\s+\[get_ports scan_en\]} [exec cat $shift_sdc]]}]
set unconstrained {}
set scan_inputs 0
foreach line [split $log \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$shift_timed && [llength $pin] && [get_property $pin lib_pin_name] eq "SI"
    && [string match ${scan_cell}_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr scan_inputs
    continue
  }
  lappend unconstrained $name
}
result [expr {[llength $unconstrained] == 0}] unconstrained_endpoints \
  "[llength $unconstrained] endpoints without a constraint, $scan_inputs scan inputs left to the shift mode"
foreach name [lrange $unconstrained 0 19] {
  puts "  $name"
}

# macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "$name is turned [$inst getOrient], across the routing directions"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
}
result [expr {[llength $problems] == 0}] macros "[llength $macros] macros, [llength $problems] problems"
foreach problem $problems {
  puts "  $problem"
}

# supplies
set open_pins 0
set examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {[llength $examples] < 10} {
        lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {$open_pins == 0}] supply_pins "$open_pins supply pins without a supply net"
foreach example $examples {
  puts "  $example"
}
# before detailed placement the cells are off their rails, so only the grid itself is traced
set grid_args [expr {[string match 5_1_* $stage] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net {*}$grid_args} message]}]
  result $ok grid_$net [expr {$ok ? "connected" : $message}]
}

puts [expr {$failures ? "FAIL $level $stage: $failures checks failed" : "PASS $level $stage: constraints, macros and supplies"}]
exit [expr {$failures ? 1 : 0}]
