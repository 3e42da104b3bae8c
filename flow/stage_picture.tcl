# Pictures of a stage before routing: the placement, and its congestion map
#
# Draws the stage's DEF with the cells and macros and without the nets, and, where the stage
# has no wires yet, the routing congestion that OpenROAD's own global router finds on the same
# placement with the routing stage's layers and capacity adjustments. That router is not the
# flow's, so the map shows where the crowding lies, and the flow's log gives the overflow.

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set stage $::env(PICTURE_STAGE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} { read_lef $platform/lef/$master.lef }
read_def $flow_dir/$stage.def

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set border 4.0
set area [list [expr {[$die xMin] / double($dbu) - $border}] [expr {[$die yMin] / double($dbu) - $border}] \
  [expr {[$die xMax] / double($dbu) + $border}] [expr {[$die yMax] / double($dbu) + $border}]]
set hidden [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false}]
save_image -area $area -width 800 {*}$hidden $flow_dir/$stage.placement.png
puts "stage_picture: wrote $flow_dir/$stage.placement.png"

# Congestion, from the routing stage's layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.05
global_route -allow_congestion
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $flow_dir/$stage.congestion.csv
save_image -area $area -width 800 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} \
  $flow_dir/$stage.congestion.png
puts "stage_picture: wrote $flow_dir/$stage.congestion.png"
