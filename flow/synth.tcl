yosys -import
source [file join [file dirname [info script]] config.tcl]
file mkdir $build_dir/reports

set libs [liberty_files slow]
set cell_libs [lsearch -all -inline -not $libs *fakeram*]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
set slang_args [list -D SYNTHESIS --top $level]
foreach module $partitions {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# generic synthesis, no adder map
synth -flatten -top $level -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops take their registers' names; Tcl's own rename hides the Yosys command
yosys rename -wire -suffix _reg t:*DFF*

# flops without a scan twin stay out
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set seq_args {}
foreach lib [lsearch -all -inline $cell_libs *SEQ*] {
  lappend seq_args -liberty $lib
}
dfflibmap {*}$seq_args {*}$dont_use_args
opt
setundef -zero

# logic at the slow corner
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load $abc_load_ff"
close $file
set abc_args [list -script $flow_dir/abc.script -D $clock_period_ps -constr $constraints]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi H -locell $tie_lo L
insbuf -buf $buffer_cell A Y

# reports
tee -o $build_dir/reports/synth_check.txt check
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

# cell count by threshold voltage
set counts [dict create cells 0 L 0 R 0 SL 0 flops 0 clock_gates 0 macros 0]
set file [open $build_dir/reports/synth_stat.txt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    dict incr counts cells $count
    dict incr counts $vt $count
    if {[regexp {^(DFF|SDF|ASYNC)} $cell]} {
      dict incr counts flops $count
    }
    if {[string match ICG* $cell]} {
      dict incr counts clock_gates $count
    }
  } elseif {$cell in $macro_masters || $cell in $partitions} {
    dict incr counts macros $count
  }
}
close $file
set file [open $build_dir/reports/synth_cells.txt w]
dict for {key value} $counts {
  puts $file "$key $value"
}
puts $file [format "slvt_share %.3f" [expr {double([dict get $counts SL]) / max(1, [dict get $counts cells])}]]
close $file
log [exec cat $build_dir/reports/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp

# read_slang hands the partitions' loop variables to their black boxes as parameters, which no view has
if {[llength $partitions]} {
  set file [open $build_dir/1_synth.v.tmp]
  set text [read $file]
  close $file
  foreach module $partitions {
    regsub -all "(\\m$module) #\\((?:\[^()\]|\\(\[^()\]*\\))*\\)\\s*" $text {\1 } text
  }
  set file [open $build_dir/1_synth.v.tmp w]
  puts -nonewline $file $text
  close $file
}
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
