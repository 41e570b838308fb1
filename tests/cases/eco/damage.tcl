# a copy of a database with one grid shape removed (WHAT=grid), one macro moved by a site (WHAT=macro)
# or one clock sink moved to another clock net (WHAT=clock)
set db [odb::dbDatabase_create]
odb::read_db $db $::env(IN_ODB)
set block [[$db getChip] getBlock]

switch $::env(WHAT) {
  grid {
    foreach net [$block getNets] {
      if {[$net isSpecial] && [llength [$net getSWires]]} {
        set box [lindex [[lindex [$net getSWires] 0] getWires] 0]
        puts "[$net getName] loses a shape at [$box xMin] [$box yMin]"
        odb::dbSBox_destroy $box
        break
      }
    }
  }
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 54}] $y
        $inst setPlacementStatus $status
        puts "[$inst getName] moved by one site"
        break
      }
    }
  }
  clock {
    set from ""
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {![llength $sinks]} {
        continue
      }
      if {$from eq ""} {
        set from [list $net [lindex $sinks 0]]
      } else {
        set iterm [lindex $from 1]
        $iterm disconnect
        $iterm connect $net
        puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [[lindex $from 0] getName] to [$net getName]"
        break
      }
    }
  }
}
odb::write_db $db $::env(OUT_ODB)
