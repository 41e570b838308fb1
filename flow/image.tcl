source [file join [file dirname [info script]] config.tcl]
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
save_image -width 1000 -display_option {Nets/* false} $build_dir/reports/$stage.png
