# ECO 1: hold repair after the clock gates

source flow/setup.tcl
source flow/stage_reports.tcl
read_db $flow_dir/eco1_1_gates.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/eco1_1_gates.spef }

set block [ord::get_db_block]

# Mend hold at the macros' inputs
# The gates clock the macros up to 10 ps later than the release did, which takes as much from
# hold at the macros' inputs. The release's routed hold at FF was 6.7 ps in this flow, so each
# macro input under 7 ps gets a buffer of its own in front of it. The flow's repair is not used
# here, because it rebuffered about a thousand nets for four endpoints.
set hold_margin 7
lassign [worst_slacks] setup hold
puts [format "eco1: before repair, setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]

set short_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend short_pins [list [get_full_name $pin] [get_property $path slack]]
}

# Lock every standing cell, so that only new cells move
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set index 0
foreach item $short_pins {
  lassign $item name slack
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
    -buffer_name eco1_hold_$index -net_name eco1_hold_net_$index]
  puts [format "eco1: hold %.1f ps at %s, buffer %s" $slack $name [get_full_name $buffer]]
  incr index
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name]} { $inst setPlacementStatus [lindex [dict get $standing $name] 0] }
}
check_placement

# Take the wires off every net whose pins were added, resized or moved
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name]} {
    lassign [dict get $standing $name] status master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/eco1_2_hold.congestion.rpt
global_connect
detailed_route -output_drc $flow_dir/eco1_2_hold.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antenna_rules $flow_dir/eco1_2_hold.antenna.rpt
write_stage eco1_2_hold

# Check the result on extracted wires
extract_both_corners $flow_dir/eco1_2_hold.spef
report_stage_timing eco1_2_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/eco1_2_hold.electrical.rpt
