# a Tcl error anywhere below must end in a FAIL line and a non-zero exit
if {[catch {
  set flat_open_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

  # lower limits can be given to see the check fail
  set limits [dict create insertion 595 skew 100 top 250 partition 300]
  foreach {name variable} {insertion INSERTION_LIMIT_PS skew SKEW_LIMIT_PS top TOP_LIMIT_PS partition PARTITION_LIMIT_PS} {
    if {[info exists ::env($variable)]} {
      if {$::env($variable) > [dict get $limits $name]} {
        error "$variable $::env($variable) is above the specification's [dict get $limits $name] ps"
      }
      dict set limits $name $::env($variable)
    }
  }

  # the slices' banks are tapped ahead of the slice's flops on purpose, so their skew counts from that target
  set macro_lead_ps [dict create fakeram_256x128 40 fakeram7_256x32 0]

  lassign [open_flat $corner] unannotated partial by_level
  if {$unannotated > 0} {
    error "$unannotated drivers without full parasitics ($by_level)"
  }
  sta::worst_slack_cmd max

  proc owner_of {name} {
    if {[regexp {^(u_slice[0-3]|u_ctrl)/} $name -> owner]} {
      return $owner
    }
    return drf_top
  }

  proc arrival_ps {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }

  # walk the clock network forward from a port, through buffers, inverters and gates, to the register
  # and macro clock pins. Each pin keeps the gates passed and the first pin entered in its partition.
  proc walk_clock {port} {
    set root [sta::get_port_pin [get_ports $port]]
    set queue [list [list $root {} ""]]
    set seen($root) 1
    set sinks {}
    set ends {}
    array set others {}
    while {[llength $queue]} {
      set next {}
      foreach item $queue {
        lassign $item pin gates entry
        set onward 0
        foreach vertex [$pin vertices] {
          set edges [$vertex out_edge_iterator]
          while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            set to [$edge to_pin]
            if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
              set onward 1
              if {![info exists sink_seen($pin)]} {
                set sink_seen($pin) 1
                lappend sinks [list $pin $gates $entry]
              }
              continue
            }
            if {$role eq "wire"} {
              set onward 1
              set to_entry $entry
              set owner [owner_of [get_full_name $to]]
              if {$owner ne "drf_top" && $owner ne [owner_of [get_full_name $pin]]} {
                set to_entry $to
              }
              if {![info exists seen($to)]} {
                set seen($to) 1
                lappend next [list $to $gates $to_entry]
              }
              continue
            }
            if {$role eq "combinational"} {
              set onward 1
              set to_gates $gates
              set instance [$pin instance]
              set master [get_property $instance ref_name]
              if {[string match ICG* $master]} {
                lappend to_gates [get_full_name $instance]
              } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set others([get_full_name $instance]) $master
              }
              if {![info exists seen($to)]} {
                set seen($to) 1
                lappend next [list $to $to_gates $entry]
              }
            }
          }
          $edges finish
        }
        if {!$onward && [get_property $pin direction] eq "input"} {
          lappend ends [get_full_name $pin]
        }
      }
      set queue $next
    }
    return [list $sinks $ends [array get others]]
  }

  lassign [walk_clock clk] sinks ends others
  lassign [walk_clock csr_clk] csr_sinks csr_ends csr_others
  if {![llength $sinks]} {
    error "clk reaches no register"
  }
  set failures {}

  # every register and macro clock pin must be reached by a clock
  foreach item [concat $sinks $csr_sinks] {
    set clocked([get_full_name [lindex $item 0]]) 1
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![info exists clocked([get_full_name $pin])]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "FIGURE clock_sinks [llength $sinks]"
  puts "FIGURE clock_csr_sinks [llength $csr_sinks]"
  puts "FIGURE clock_unclocked_registers [llength $unclocked]"
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register clock pins reached by neither clock, first [lindex [lsort $unclocked] 0]"
    foreach name [lrange [lsort $unclocked] 0 9] {
      puts "INFO unclocked $name"
    }
  }
  foreach name [lrange [lsort $ends] 0 9] {
    puts "INFO clk ends at a pin that clocks nothing: $name"
  }
  foreach {name cell} $others {
    puts "INFO clk passes $name ($cell), neither a buffer, an inverter nor a clock gate"
  }

  # arrivals, with each macro's target lead added back
  set levels {drf_top u_slice0 u_slice1 u_slice2 u_slice3 u_ctrl}
  set arrivals {}
  set named {}
  set macro_arrivals {}
  set owner_flop_arrivals {}
  set inside {}
  set inside_targets {}
  set adjusted {}
  set flop_arrivals {}
  set entries {}
  set not_two {}
  foreach item $sinks {
    lassign $item pin gates entry
    set name [get_full_name $pin]
    set owner [owner_of $name]
    set master [get_property [$pin instance] ref_name]
    set arrival [arrival_ps $pin]
    set lead [expr {[dict exists $macro_lead_ps $master] ? [dict get $macro_lead_ps $master] : 0}]
    lappend adjusted [expr {$arrival + $lead}]
    dict lappend arrivals $owner $arrival
    dict lappend named $owner [list $arrival $name]
    if {[dict exists $macro_lead_ps $master]} {
      dict lappend macro_arrivals $owner $arrival
    } else {
      lappend flop_arrivals $arrival
      dict lappend owner_flop_arrivals $owner $arrival
    }
    if {$owner ne "drf_top"} {
      if {$entry eq ""} {
        error "$name is reached without passing its partition's clock pin"
      }
      dict set entries $owner [get_full_name $entry] [arrival_ps $entry]
      dict lappend inside $owner [expr {$arrival - [arrival_ps $entry]}]
      dict lappend inside_targets $owner [expr {$arrival + $lead - [arrival_ps $entry]}]
    }
    if {[llength $gates] != 2} {
      lappend not_two [list $name [llength $gates] $gates]
    }
  }

  proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }

  # insertion and skew through the hierarchy
  set insertion [tcl::mathfunc::max {*}[concat {*}[dict values $arrivals]]]
  set skew [spread $adjusted]
  puts [format "FIGURE clock_insertion_max_ps %.1f" $insertion]
  puts [format "FIGURE clock_skew_ps %.1f" $skew]
  puts [format "FIGURE clock_flop_skew_ps %.1f" [spread $flop_arrivals]]
  puts [format "FIGURE clock_raw_skew_ps %.1f" [spread [concat {*}[dict values $arrivals]]]]
  if {$insertion > [dict get $limits insertion]} {
    lappend failures [format "insertion %.1f ps above %s ps" $insertion [dict get $limits insertion]]
  }
  if {$skew > [dict get $limits skew]} {
    lappend failures [format "skew %.1f ps above %s ps" $skew [dict get $limits skew]]
  }

  # each level: insertion, spread, and the banks' lead over the flops' mean
  foreach owner $levels {
    if {![dict exists $arrivals $owner]} {
      lappend failures "clk reaches no sink in $owner"
      continue
    }
    set values [dict get $arrivals $owner]
    set ranked [lsort -real -index 0 [dict get $named $owner]]
    puts [format "INFO %-8s %6d sinks, arrival %.1f ps (%s) to %.1f ps (%s)" $owner [llength $values] \
      {*}[lindex $ranked 0] {*}[lindex $ranked end]]
    if {[dict exists $macro_arrivals $owner] && [dict exists $owner_flop_arrivals $owner]} {
      set flops [dict get $owner_flop_arrivals $owner]
      set macros [dict get $macro_arrivals $owner]
      set lead [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - [tcl::mathop::+ {*}$macros] / [llength $macros]}]
      puts [format "FIGURE clock_macro_lead_ps_%s %.1f" $owner $lead]
    }
    if {$owner eq "drf_top"} {
      continue
    }

    # the top's tree ends at the first pins inside the partition, whose own tree starts there
    set top_delay [tcl::mathfunc::max {*}[dict values [dict get $entries $owner]]]
    set partition_delay [tcl::mathfunc::max {*}[dict get $inside $owner]]
    puts [format "FIGURE clock_top_delay_ps_%s %.1f" $owner $top_delay]
    puts [format "FIGURE clock_partition_insertion_ps_%s %.1f" $owner $partition_delay]
    puts [format "FIGURE clock_partition_skew_ps_%s %.1f" $owner [spread [dict get $inside_targets $owner]]]
    puts "INFO $owner entered at [join [dict keys [dict get $entries $owner]] {, }]"
    if {$top_delay > [dict get $limits top]} {
      lappend failures [format "top tree delay to %s %.1f ps above %s ps" $owner $top_delay [dict get $limits top]]
    }
    if {$partition_delay > [dict get $limits partition]} {
      lappend failures [format "insertion inside %s %.1f ps above %s ps" $owner $partition_delay [dict get $limits partition]]
    }
  }

  # two clock gates between clk and every sink
  puts "FIGURE clock_sinks_not_two_gates [llength $not_two]"
  if {[llength $not_two]} {
    set by_owner {}
    foreach item $not_two {
      dict incr by_owner "[owner_of [lindex $item 0]] with [lindex $item 1] gates"
    }
    dict for {key count} $by_owner {
      puts "INFO $count sinks in $key"
    }
    foreach item [lrange [lsort -index 0 $not_two] 0 19] {
      lassign $item name count gates
      puts "INFO $name passes $count gates: [join $gates {, }]"
    }
    lappend failures "[llength $not_two] sinks do not pass exactly two clock gates"
  }

  if {[llength $failures]} {
    puts "FAIL clock_tree: [join $failures {; }]"
    exit 1
  }
  puts "PASS clock_tree: insertion, skew and two gates at every sink, at $corner"
} message]} {
  puts "FAIL clock_tree: $message"
  exit 1
}
