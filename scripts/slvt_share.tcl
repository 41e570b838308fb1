# a Tcl error anywhere below must end in a FAIL line and a non-zero exit
if {[catch {
  source flow/open.tcl

  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
  set database $build_dir/$stage.odb
  if {![file exists $database]} {
    error "no database $database"
  }

  # a lower limit can be given to see the check fail
  set specification_limit 0.35
  set limit $specification_limit
  if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
    if {$limit > $specification_limit} {
      error "limit $limit is above the specification's $specification_limit"
    }
  }

  read_db $database

  # standard cells by threshold voltage, without fillers, decaps, taps and macros
  set counts [dict create L 0 R 0 SL 0]
  set areas [dict create L 0.0 R 0.0 SL 0.0]
  set left_out [dict create macros 0 taps 0 fillers 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr left_out macros
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr left_out taps
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr left_out fillers
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      error "cell [$inst getName] of [$master getName] has no threshold voltage suffix"
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + \
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set area [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]
  if {$cells == 0} {
    error "$database holds no standard cell"
  }
  set share [expr {double([dict get $counts SL]) / $cells}]
  set area_share [expr {[dict get $areas SL] / $area}]

  puts "INFO $level $database: $cells standard cells, left out [dict get $left_out macros] macros,\
    [dict get $left_out taps] taps and [dict get $left_out fillers] fillers and decaps"
  foreach flavour {L R SL} name {LVT RVT SLVT} {
    puts [format "INFO %-4s %7d cells %5.1f%%  %9.1f um2 %5.1f%%" $name [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / $cells}] [dict get $areas $flavour] \
      [expr {100.0 * [dict get $areas $flavour] / $area}]]
  }
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s slvt_share %s: %.1f%% of cells (%.1f%% of area), limit %.0f%% of cells" $verdict $level \
    [expr {100 * $share}] [expr {100 * $area_share}] [expr {100 * $limit}]]
  if {$verdict eq "FAIL"} {
    exit 1
  }
} message]} {
  puts "FAIL slvt_share: $message"
  exit 1
}
