# a Tcl error anywhere below must end in a FAIL line and a non-zero exit
if {[catch {
  source flow/open.tcl

  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
  set database $build_dir/$stage.odb
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/$stage.spef"}]
  if {![file exists $database]} {
    error "no database $database"
  }
  if {$stage eq "final" && ![file exists $spef]} {
    error "no parasitics $spef"
  }

  # a lower limit can be given to see the check fail
  set specification_limit 4.0
  set limit $specification_limit
  if {[info exists ::env(ECO_LIMIT_PCT)]} {
    set limit $::env(ECO_LIMIT_PCT)
    if {$limit > $specification_limit} {
      error "limit $limit% is above the specification's $specification_limit%"
    }
  }
  set slew_limit_ps 90
  set hold_uncertainty_ps 10

  # slow and fast in one session, with the partitions' views at the top
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach module $partitions {
    read_lef [partition_view $module lef]
  }
  foreach corner {slow fast} {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    foreach module $partitions {
      read_liberty -corner $corner [partition_view $module $corner]
    }
  }
  read_db $database

  # extracted parasitics of the routed layout; an earlier stage gets placement estimates to try the mechanics
  if {[file exists $spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    puts "INFO $level $database with $spef"

    # every driver that reaches a load must be annotated
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found ([0-9]+) unannotated drivers} $text]} {
      error "report_parasitic_annotation gave no count"
    }
    set unannotated 0
    foreach line [split $text \n] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      foreach vertex [[sta::find_pin $name] vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr unannotated
            break
          }
        }
        $edges finish
      }
    }
    if {$unannotated} {
      error "$unannotated drivers of loaded nets have no parasitics in $spef"
    }
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "INFO $level $database with parasitics estimated from placement"
  }
  set ::clock_tree_built 1
  if {[read_constraints] eq ""} {
    error "no constraints for $level"
  }
  set_propagated_clock [all_clocks]

  # instances that an ECO may touch, without taps, fillers and decaps
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr instances
    }
  }
  if {$instances == 0} {
    error "$database holds no instance"
  }

  # drivers of nets with a transition above the ECO's limit. The slew is the worse of the two
  # corners, which is always the slow one's.
  set slow_drivers {}
  set slow_pins 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit_ps} {
      continue
    }
    incr slow_pins
    if {[get_property $pin direction] eq "output"} {
      dict set slow_drivers [get_full_name [get_cells -of_objects $pin]] 1
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set slew_count [dict size $slow_drivers]

  # hold endpoints at the fast corner once the hold uncertainty grows
  set_clock_uncertainty -hold $hold_uncertainty_ps [all_clocks]
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max 0 -endpoint_path_count 1 \
      -group_path_count [sta::endpoint_count]] {
    dict set failing [get_full_name [$path_end pin]] 1
  }
  set hold_count [dict size $failing]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

  set share [expr {100.0 * ($slew_count + $hold_count) / $instances}]
  puts "FIGURE eco_instances_$level $instances"
  puts "FIGURE eco_slew_pins_$level $slow_pins"
  puts "FIGURE eco_slew_drivers_$level $slew_count"
  puts "FIGURE eco_hold_endpoints_$level $hold_count"
  puts [format "FIGURE eco_hold_wns_ps_%s %.1f" $level $hold_wns]
  puts [format "FIGURE eco_share_pct_%s %.2f" $level $share]
  foreach name [lrange [lsort [dict keys $slow_drivers]] 0 4] {
    puts "INFO slew above $slew_limit_ps ps behind $name"
  }
  foreach name [lrange [lsort [dict keys $failing]] 0 4] {
    puts "INFO hold fails with $hold_uncertainty_ps ps uncertainty at $name"
  }
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s eco_headroom %s: %d slew drivers and %d hold endpoints, %.2f%% of %d instances, limit %s%%" \
    $verdict $level $slew_count $hold_count $share $instances $limit]
  if {$verdict eq "FAIL"} {
    exit 1
  }
} message]} {
  puts "FAIL eco_headroom: $message"
  exit 1
}
