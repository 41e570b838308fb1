set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set kit_dir build/kit
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries
set vt_list {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set corner_tags {slow SS typical TT fast FF}
set macro_masters {fakeram_256x128 fakeram7_256x32}

proc liberty_files {corner} {
  global vt_list vt_names corner_tags lib_dir kit_dir macro_masters
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vt_list {
    set name [dict get $vt_names $vt]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_$release.lib.gz
    }
    lappend files $kit_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
}

# cells
set primary_vt [lindex $vt_list 0]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_hi TIEHIx1_ASAP7_75t_$primary_vt
set tie_lo TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt
# SLVT clock buffers take about 40 ps off the insertion delay at the slow corner
set clock_buffers [lmap size {4 8 12} {string cat BUFx${size}_ASAP7_75t_SL}]
set scan_cell SDFHx1_ASAP7_75t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# synthesis
set clock_period_ps 943
set abc_load_ff 3.898
set slvt_share_max 0.35

# floorplan
set die_margin 1.08
# the macros' pins lie on M4, whose tracks the platform lays at 12 nm plus multiples of 48 nm
set pin_track_layer M4
set pin_track_offset 0.012
set pin_track_pitch 0.048
set macro_halo 1.0
set tap_distance 25
set pin_layer_vertical M5
set pin_layer_horizontal M4

# placement
set place_density 0.62
set place_displacement {0 0}
set min_routing_layer M2
set min_clock_layer M4

# scan
set scan_chain_max 1000
set sync_first_stage *sync*stage1*

# timing
set setup_uncertainty_ps 30
set ocv_derate 0.05
set macro_derate 0.10

# clock tree
set clock_wire_layer M5
set clock_root_buffer [lindex $clock_buffers end]
# the partition-level gates drive whole trees from beside the clock pin, and every gate is SLVT
set partition_gate_cell ICGx4_ASAP7_75t_SL
set leaf_gate_cell ICGx3_ASAP7_75t_SL
set leaf_gate_fanout 12
# the top's tree is delayed in steps of one small clock buffer to meet the partitions' flops
set clock_delay_buffer [lindex $clock_buffers 0]
set clock_delay_step_ps 15
set clock_delay_stages_max 40
set partition_clock_wire 100
set hold_margin_ps 5
set macro_clock_lead_ps 0
set clock_tap_delay_ps 40

# routing
set scan_enable scan_en
set route_adjustment 0.25
# fill of every threshold voltage, since the placer fills each implant with its own kind
set fill_cells {}
foreach vt $vt_list {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
set rc_rules $platform_dir/rcx_patterns.rules

# layout stream
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
# the platform ships no layout for its fakeram macros
set empty_layouts {fakeram.*}

# stages after the tree repair setup at the slow corner and hold at the fast one in one session
proc open_corners {file} {
  global tech_lef cell_lefs platform_dir partitions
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
  read_db $file
}

source $flow_dir/$level.tcl
