# The hand-off constraints of one mode, written from a level's final layout (make handoff). The level's
# SDC counts its port delays from the layout's mean clock arrival through the sign-off command's helper,
# which chip integration does not have; read on the final layout with its parasitics, OpenSTA writes the
# same constraints out as plain SDC, each port delay against the register clock pin nearest the mean.
# Run from the folder that holds constraints/ and build/ of the revision (the project's root for the
# base, build/eco/LEVEL for the ECO revision); MODE is func or shift, SDC_OUT the file to write.
source [file join [file dirname [info script]] open.tcl]
set mode $::env(MODE)
set out $::env(SDC_OUT)

read_libraries slow
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
set sdc constraints/$level.$mode.sdc
if {![file exists $sdc]} {
  puts stderr "$sdc is missing"
  exit 1
}
read_sdc $sdc
write_sdc -no_timestamp $out.tmp
file rename -force $out.tmp $out
puts "wrote $out from $sdc on $build_dir/final.odb"
