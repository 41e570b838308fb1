source [file join [file dirname [info script]] open.tcl]
set corner $::env(CORNER)
set view_dir $build_dir/abstract
file mkdir $view_dir

# views come from the routed layout once it exists (ABSTRACT_STAGE=final), and until then
# from the placed database with a trial tree
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "5_place"}]

# one corner a session: with several loaded, the fast view takes the slow clock-to-output
if {$corner eq "lef"} {
  read_libraries slow
} else {
  read_libraries $corner
}
read_db $build_dir/$stage.odb

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef.tmp
  file rename -force $view_dir/$level.lef.tmp $view_dir/$level.lef
  exit
}

if {$stage eq "final"} {
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
} else {
  source $platform_dir/setRC.tcl
}

# the driving cell would be counted into every arc of the view, so the views are written without it
set sdc constraints/$level.func.sdc
if {[file exists $sdc]} {
  set file [open $sdc]
  set text [regsub -all {\\\n} [read $file] " "]
  close $file
  set lines {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend lines $line
    }
  }
  set file [open $view_dir/views_$corner.sdc w]
  puts $file [join $lines \n]
  close $file
  read_sdc $view_dir/views_$corner.sdc
} else {
  read_constraints
}

# an unbuffered clock net gives a placed view 1 to 2 ns of clock latency, so it takes a trial
# tree built in this session alone
if {$stage ne "final"} {
  set_dont_use $dont_use
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $clock_buffers
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
if {$stage ne "final"} {
  set_clock_latency -source 0 [all_clocks]
}
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib.tmp
file rename -force $view_dir/${level}_$corner.lib.tmp $view_dir/${level}_$corner.lib
