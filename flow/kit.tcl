# OpenSTA drops the unconditional CLK to GCLK arc of an ICG once a constant makes its conditional
# fall arc true, so a gate whose enable is tied high passes no rising edge and its registers go
# untimed. The run-time copies of the sequential libraries keep those arcs without conditions.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir $::env(KIT_DIR)
file mkdir $kit_dir

foreach vt {LVT RVT SLVT} {
  foreach corner {SS TT FF} {
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set in [open $platform_dir/lib/NLDM/$name]
    set out [open $kit_dir/$name.tmp w]
    set gate 0
    set depth 0
    set timing_depth -1
    set dropped 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*(\S+)\s*\)} $line -> cell]} {
        set gate [string match ICG* $cell]
      }
      if {$gate && [regexp {^\s*timing\s*\(\s*\)} $line]} {
        set timing_depth $depth
      }
      if {$timing_depth >= 0 && $depth > $timing_depth && [regexp {^\s*when\s*:} $line]} {
        incr dropped
        continue
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$timing_depth >= 0 && $depth <= $timing_depth} {
        set timing_depth -1
      }
      puts $out $line
    }
    close $in
    close $out
    file rename -force $kit_dir/$name.tmp $kit_dir/$name
    puts "$name: $dropped arc conditions dropped"
  }
}
