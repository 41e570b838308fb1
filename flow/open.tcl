source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
file mkdir $build_dir/reports

proc read_libraries {corner} {
  global tech_lef cell_lefs partitions platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach module $partitions {
    read_lef [partition_view $module lef]
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach module $partitions {
    read_liberty [partition_view $module $corner]
  }
}

proc partition_view {module kind} {
  set dir build/$module/abstract
  if {$kind eq "lef"} {
    return $dir/$module.lef
  }
  return $dir/${module}_$kind.lib
}

proc open_stage {file} {
  global level
  read_libraries slow
  if {[file extension $file] eq ".v"} {
    read_verilog $file
    link_design $level
  } else {
    read_db $file
  }
  read_constraints
  source $::platform_dir/setRC.tcl
  # the platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# the constraints may land after the flow, so a bare clock stands in and the run says so
proc read_constraints {} {
  global level clock_period_ps
  set sdc constraints/$level.func.sdc
  if {[file exists $sdc]} {
    read_sdc $sdc
    return $sdc
  }
  utl::warn FLW 1 "$sdc is missing, timing uses a bare clock of $clock_period_ps ps"
  create_clock -name clk -period $clock_period_ps [get_ports clk]
  if {[llength [get_ports -quiet csr_clk]]} {
    create_clock -name csr_clk -period 5000 [get_ports csr_clk]
    set_clock_groups -asynchronous -group clk -group csr_clk
  }
  return ""
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.tmp
  file rename -force $build_dir/$name.tmp $build_dir/$name
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc block_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# spreads pins evenly over the free spans of one die edge, in the order given
proc place_edge_pins {side pins spans layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set die [ord::get_die_area]
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {$total / $count}]
  if {$step < 2 * $pitch} {
    utl::error FLW 2 "[llength $pins] pins do not fit on the $side edge ($total um)"
  }
  set span_index 0
  set offset [expr {$step / 2.0}]
  foreach pin $pins {
    while {$offset > [lindex $spans $span_index 1] - [lindex $spans $span_index 0]} {
      set offset [expr {$offset - ([lindex $spans $span_index 1] - [lindex $spans $span_index 0])}]
      incr span_index
    }
    set position [expr {[lindex $spans $span_index 0] + $offset}]
    place_side_pin $side $pin $position $layer
    set offset [expr {$offset + $step}]
  }
}

# spans less a gap around one position, which a pin placed alone keeps for itself
proc spans_without {spans position gap} {
  set kept {}
  foreach span $spans {
    lassign $span low high
    if {$position + $gap <= $low || $position - $gap >= $high} {
      lappend kept $span
      continue
    }
    if {$position - $gap > $low} {
      lappend kept [list $low [expr {$position - $gap}]]
    }
    if {$position + $gap < $high} {
      lappend kept [list [expr {$position + $gap}] $high]
    }
  }
  return $kept
}

proc place_side_pin {side pin position layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$side in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set track [expr {$origin + round(([block_dbu $position] - $origin) / double($step)) * $step}]
  set half [expr {[$tech_layer getWidth] / 2}]
  set length [expr {4 * [$tech_layer getWidth]}]
  set die [$block getDieArea]
  switch $side {
    north {set box [list [expr {$track - $half}] [expr {[$die yMax] - $length}] [expr {$track + $half}] [$die yMax]]}
    south {set box [list [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [expr {[$die yMin] + $length}]]}
    west {set box [list [$die xMin] [expr {$track - $half}] [expr {[$die xMin] + $length}] [expr {$track + $half}]]}
    east {set box [list [expr {[$die xMax] - $length}] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]]}
  }
  set port [$block findBTerm $pin]
  if {$port eq "NULL"} {
    utl::error FLW 6 "no port $pin"
  }
  foreach old [$port getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin $tech_layer {*}$box
  $bpin setPlacementStatus PLACED
}

# port bits in the order of their names' patterns, each bus from bit 0 up
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      if {[lsearch -exact $names $name] < 0 && [lsearch -exact $group $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc free_spans {x0 x1 blocked} {
  set spans {}
  set start $x0
  foreach range [lsort -real -index 0 $blocked] {
    lassign $range low high
    if {$low > $start} {
      lappend spans [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $x1} {
    lappend spans [list $start $x1]
  }
  return $spans
}

proc netlist_area {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
  return [dict create cells $cells macros $macros flops $flops]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_names $found]
}

proc compare_names {a b} {
  set pair [lsort -dictionary [list [$a getName] [$b getName]]]
  return [expr {[lindex $pair 0] eq [$a getName] ? -1 : 1}]
}

# centre of a macro's first horizontal signal pin above the macro's origin, in dbu
proc macro_pin_offset {master layer} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  utl::error FLW 6 "[$master getName] has no signal pin on $layer"
}

# partition outline from the netlist, with the scan flops counted in. With north_master, the
# core grows by up to seven rows until that macro, put on the highest row that it fits under the
# north edge, has its M4 pins on the M4 tracks: a pin between two tracks has no access point.
proc init_partition_outline {{north_master ""}} {
  global utilization aspect_ratio min_core_height place_growth scan_cell primary_vt site site_width row_height \
    die_margin platform_dir pin_track_layer pin_track_offset pin_track_pitch
  set area [netlist_area]
  set scan_growth [expr {[master_area ${scan_cell}_$primary_vt] - [master_area DFFHQNx1_ASAP7_75t_$primary_vt]}]
  set cell_area [expr {([dict get $area cells] + [dict get $area flops] * $scan_growth) * (1 + $place_growth)}]
  set core_area [expr {($cell_area + [dict get $area macros]) / $utilization}]
  set core_height [expr {max(sqrt($core_area * $aspect_ratio), $min_core_height)}]
  set core_width [snap [expr {$core_area / $core_height}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
  if {$north_master ne ""} {
    set master [[ord::get_db] findMaster $north_master]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row [expr {round($row_height * $dbu)}]
    set rows [expr {round($core_height / $row_height)}]
    set macro_height [$master getHeight]
    set pin [macro_pin_offset $master $pin_track_layer]
    set offset [expr {round($pin_track_offset * $dbu)}]
    set pitch [expr {round($pin_track_pitch * $dbu)}]
    set margin [expr {round($die_margin * $dbu)}]
    for {set grow 0} {$grow < 8} {incr grow} {
      set macro_row [expr {(($rows + $grow) * $row - $macro_height) / $row}]
      if {($margin + $macro_row * $row + $pin - $offset) % $pitch == 0} {
        break
      }
    }
    if {$grow == 8} {
      utl::error FLW 7 "no row puts the $pin_track_layer pins of $north_master on the tracks"
    }
    utl::info FLW 8 "core grown by $grow rows to put the $pin_track_layer pins of $north_master on the tracks"
    set core_height [expr {($rows + $grow) * $row_height}]
  }
  set die_width [expr {$core_width + 2 * $die_margin}]
  set die_height [expr {$core_height + 2 * $die_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
  utl::info FLW 3 [format "netlist %.0f um2 of cells, %d flops, %.0f um2 of macros; core %.2f x %.2f um" \
    [dict get $area cells] [dict get $area flops] [dict get $area macros] $core_width $core_height]
}
