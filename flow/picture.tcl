# Layout picture

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} { read_lef $platform/lef/$master.lef }
read_def $flow_dir/6_final.def

# Draw the die with a 4 um border, and record the area so that the labels can be placed on it
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set border 4.0
set area [list [expr {[$die xMin] / double($dbu) - $border}] [expr {[$die yMin] / double($dbu) - $border}] \
  [expr {[$die xMax] / double($dbu) + $border}] [expr {[$die yMax] / double($dbu) + $border}]]
save_image -area $area -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} -display_option {Misc/Instances/Names false} \
  $flow_dir/6_final.raw.png
set channel [open $flow_dir/6_final.raw.area w]
puts $channel $area
close $channel
puts "picture: wrote $flow_dir/6_final.raw.png of area $area"
