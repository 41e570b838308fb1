source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/1_synth.v

source $flow_dir/floorplan/$level.tcl

set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 5 "ports left unplaced: [lrange $unplaced 0 20]"
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_stage 2_floorplan.odb
