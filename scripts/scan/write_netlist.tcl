# gate-level netlist of one placed database, without the physical-only cells
read_db $::env(DATABASE)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical [$master getName]
  }
}
utl::report "physical-only masters left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETLIST)
