# Layout picture

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} { read_lef $platform/lef/$master.lef }
read_def $flow_dir/6_final.def

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Instances/Physical/Fill\ cell false} $flow_dir/6_final.png
puts "picture: wrote $flow_dir/6_final.png"
