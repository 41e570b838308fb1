# what the ECO keeps that the sign-off's frozen check does not compare: the power grid's special
# wires and vias, the macros' places, and the clock tree's topology. The stepping may size and move
# clock cells to meet its 90 ps limit, which the frozen check's clock_tree item (cells and places)
# would refuse, so the topology is compared here: each clock net's driver pin and sink pins by name
set level $::env(LEVEL)

proc open_database {path} {
  if {![file exists $path]} {
    puts "FAIL freeze/$::level: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [$db getChip]
}

proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend shapes [list [$net getName] via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend shapes [list [$net getName] [[$box getTechLayer] getName] [$box getWireShapeType] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort $shapes]
}

proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  return [lsort $places]
}

proc clock_topology {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $pin
      } else {
        lappend sinks $pin
      }
    }
    foreach bterm [$net getBTerms] {
      lappend drivers [$bterm getName]
    }
    lappend nets [list [lsort $drivers] [lsort $sinks]]
  }
  return [lsort $nets]
}

# items of the first list that the second lacks, up to three of them
proc missing_from {first second} {
  set found {}
  foreach item $first {
    if {[lsearch -exact -sorted $second $item] < 0} {
      lappend found $item
      if {[llength $found] == 3} {
        break
      }
    }
  }
  return $found
}

proc compare {item what base eco} {
  set lost [missing_from $base $eco]
  set gained [missing_from $eco $base]
  if {[llength $base] == 0} {
    puts "FAIL $item/$::level: the base has no $what"
    return 1
  }
  if {$base eq $eco} {
    puts "PASS $item/$::level: [llength $base] $what unchanged"
    return 0
  }
  puts "FAIL $item/$::level: [llength $base] $what in the base, [llength $eco] after the ECO"
  foreach shape $lost {
    puts "  only in the base: $shape"
  }
  foreach shape $gained {
    puts "  only after the ECO: $shape"
  }
  return 1
}

set base [[open_database $::env(BASE_ODB)] getBlock]
set eco [[open_database $::env(ECO_ODB)] getBlock]
set status 0
incr status [compare grid "grid shapes" [grid_shapes $base] [grid_shapes $eco]]
incr status [compare macros "macro places" [macro_places $base] [macro_places $eco]]
incr status [compare clocks "clock nets" [clock_topology $base] [clock_topology $eco]]
exit [expr {$status ? 1 : 0}]
