# Layout picture
source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_db $level_dir/$stage.odb
save_image -resolution [expr {$level eq "bangor_bae" ? 4.0 : 1.5}] $level_dir/$stage.png
puts "picture: $level_dir/$stage.png"
