# Layout picture
source flow/common.tcl

read_db $level_dir/5_place.odb
save_image -resolution [expr {$level eq "bangor_bae" ? 4.0 : 1.5}] $level_dir/5_place.png
puts "picture: $level_dir/5_place.png"
