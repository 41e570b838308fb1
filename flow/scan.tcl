source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/3_pdn.odb

# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN becomes a scan flop of its own threshold
# voltage here; the scan input stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# the top's scan stage flops belong to the partitions' chains, so they stay plain flops
set stage_patterns [expr {[info exists scan_stage_flops] ? $scan_stage_flops : {}}]
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    continue
  }
  set name [$inst getName]
  set stage_flop 0
  foreach pattern $stage_patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      set stage_flop 1
    }
  }
  if {$stage_flop} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster ${scan_cell}_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr replaced
}

global_connect
set file [open $build_dir/reports/scan_replace.txt w]
puts $file "scan flops $replaced"
if {[llength $stage_patterns]} {
  puts $file "scan stage flops $kept"
}
close $file
utl::info FLW 11 "replaced $replaced flops by $scan_cell"

report_design_area
write_stage 4_scan.odb
