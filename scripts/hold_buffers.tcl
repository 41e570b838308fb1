# a Tcl error anywhere below must end in a FAIL line and a non-zero exit
if {[catch {
  source flow/open.tcl

  # hold repair runs in the clock tree stage, so an earlier database has nothing to measure
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
  if {[regexp {^([0-9]+)_} $stage -> number] && $number < 6} {
    error "$stage is before hold repair"
  }
  set database $build_dir/$stage.odb
  if {![file exists $database]} {
    error "no database $database"
  }

  # a lower limit can be given to see the check fail
  set specification_limit 0.10
  set limit $specification_limit
  if {[info exists ::env(HOLD_LIMIT)]} {
    set limit $::env(HOLD_LIMIT)
    if {$limit > $specification_limit} {
      error "limit $limit is above the specification's $specification_limit"
    }
  }

  read_db $database

  # the resizer names every buffer or delay cell that hold repair inserts hold<number>
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set hold_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      error "[$inst getName] is a [$master getName], not a buffer or delay cell"
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
  if {$cell_area == 0} {
    error "$database holds no standard cell"
  }
  set share [expr {$hold_area / $cell_area}]

  puts [format "INFO %s %s: %d hold buffers, %.1f um2 of %.1f um2 standard-cell area without taps and fillers" \
    $level $database $hold_count $hold_area $cell_area]
  dict for {name count} $hold_masters {
    puts [format "INFO %-24s %6d" $name $count]
  }
  set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
  puts [format "%s hold_buffers %s: %.2f%% of standard-cell area, limit under %.0f%%" $verdict $level \
    [expr {100 * $share}] [expr {100 * $limit}]]
  if {$verdict eq "FAIL"} {
    exit 1
  }
} message]} {
  puts "FAIL hold_buffers: $message"
  exit 1
}
