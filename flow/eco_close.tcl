# The top's closing round: one ECO round after the fourth, run by flow/eco.tcl with two changes, on the
# fourth round's database and extraction. The Makefile runs it for the top only (ECO_OUT 8_eco, so it is
# the last round and moves no clock buffer and no slew driver).
#
# 1. The extraction is read before the constraints choose their reference registers, as in the
#    revision's rounds (eco/eco.tcl). The base's rounds read the constraints first, so their port budgets
#    hang on a register chosen on arrivals without wire. In run rev-0305 the top's fourth round ended
#    with hold met by its own reading, and the sign-off command, which reads the extraction first, found
#    -3.2 ps at FF on 20 input ports (wb_data to writeback_data[*]_reg).
# 2. Before its hold repair, the round gives every top-level cell on a setup path into or out of a
#    partition with less than eco_close_flat_margin ps of slack the SLVT cell of the same size. The
#    partitions' timing views read such paths more kindly than flat timing of the whole hierarchy does:
#    in run own-0620 (scripts/flat_timing.tcl at SS) the write-back word bit 17 into control missed by
#    9.4 ps where the top, timed on control's view, had +7.1 ps, 16.5 ps apart, the next flat endpoint
#    at +6.7 ps. Paths out of a partition count too: in run rev-1819 the fourth round left the top at
#    +0.94 ps on control's opd_sel to the operand stage's source registers, with a dozen more of them
#    under 6 ps, and the rounds repair setup only where it fails. An ASAP7 cell and its SLVT twin have the
#    same outline and pins (the kit's LEFs differ in the threshold layers only), so a swapped cell keeps
#    its wires, and its nets are not routed again.
set build_dir $::env(BUILD_DIR)
set eco_close_flat_margin 20

# (1) the extraction before the constraints; the session's later read of the same file is skipped
set ::eco_early_spef $build_dir/$::env(ECO_SPEF)
set ::eco_spef_reads {}
rename ::read_spef ::flw_close_read_spef
proc ::read_spef {args} {
  if {[lsearch -exact $::eco_spef_reads $args] >= 0} {
    utl::info FLW 79 "read_spef $args: read before the constraints, not again"
    return
  }
  lappend ::eco_spef_reads $args
  return [uplevel 1 [list ::flw_close_read_spef {*}$args]]
}
rename ::read_sdc ::flw_close_read_sdc
proc ::read_sdc {args} {
  if {![llength $::eco_spef_reads]} {
    if {![file exists $::eco_early_spef]} {
      utl::error FLW 80 "$::eco_early_spef is missing"
    }
    rename_clashing_nets
    foreach corner {slow typical fast} {
      ::read_spef -corner $corner $::eco_early_spef
    }
    utl::info FLW 81 "the extraction $::eco_early_spef is read before the constraints choose their reference registers"
  }
  return [uplevel 1 [list ::flw_close_read_sdc {*}$args]]
}

# (2) SLVT on the setup paths into the partitions, ahead of the hold repair
proc ::eco_close_flat_swaps {} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -slack_max $::eco_close_flat_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  set endpoints 0
  set swapped {}
  foreach path_end $paths {
    if {[catch {sta::sta_to_db_pin [get_property $path_end endpoint]} endpoint]} {
      set endpoint NULL
    }
    set points [get_property $path_end points]
    if {[catch {sta::sta_to_db_pin [get_property [lindex $points 0] pin]} start]} {
      set start NULL
    }
    set into [expr {$endpoint ne "NULL" && [$endpoint getInst] ne "NULL" && [[[$endpoint getInst] getMaster] isBlock]}]
    set out_of [expr {$start ne "NULL" && [$start getInst] ne "NULL" && [[[$start getInst] getMaster] isBlock]}]
    if {!$into && !$out_of} {
      continue
    }
    incr endpoints
    foreach point $points {
      if {[catch {sta::sta_to_db_pin [get_property $point pin]} iterm] || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [dict exists $swapped [$inst getName]] ||
          [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || ![regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> base]} {
        continue
      }
      set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
      if {$twin eq ""} {
        continue
      }
      replace_cell [get_cells [$inst getName]] $twin
      dict set swapped [$inst getName] $master
      # the same outline and pins: the cell counts as unchanged, so its nets keep their wires
      lassign [dict get $::cells [$inst getName]] old_master x y orient
      dict set ::cells [$inst getName] [list [[$inst getMaster] getName] $x $y $orient]
    }
  }
  utl::info FLW 82 "[dict size $swapped] cells on setup paths into or out of the partitions at $endpoints\
    endpoints under $::eco_close_flat_margin ps take their SLVT twin"
  dict for {name master} $swapped {
    utl::info FLW 83 "$name: $master to [[[$block findInst $name] getMaster] getName]"
  }
}
set ::eco_close_swapped 0
rename ::repair_timing ::flw_close_repair_timing
proc ::repair_timing {args} {
  if {[lsearch -exact $args -hold] >= 0 && !$::eco_close_swapped} {
    set ::eco_close_swapped 1
    ::eco_close_flat_swaps
  }
  return [uplevel 1 [list ::flw_close_repair_timing {*}$args]]
}

source [file join [file dirname [info script]] eco.tcl]
if {!$::eco_close_swapped} {
  utl::error FLW 84 "the round ran no hold repair, so the SLVT step did not run"
}
