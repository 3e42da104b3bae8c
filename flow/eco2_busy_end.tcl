# ECO 2: end of a stride-2 layer

source flow/setup.tcl
source flow/stage_reports.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set stage eco2_1_busy_end

# Take out the fill, so that the new cells find room
remove_fillers

# Record the standing cells, which stay where they are
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}

set eco2_placed 1
source flow/eco2_edit.tcl

# Paths into busy
set busy_d [sta::db_to_sta_pin [$busy findITerm D]]
set term_clocks [lmap register [concat $rows_done $out_rows [list $accepting $layer_start]] {
  sta::db_to_sta_pin [$register findITerm CLK]
}]
proc port_slack {corner} {
  set path [lindex [find_timing_paths -path_delay max -corner $corner -from [get_ports res_tready] -to $::busy_d] 0]
  return [get_property $path slack]
}
proc report_busy_paths {when} {
  foreach corner {slow fast} {
    set terms [lindex [find_timing_paths -path_delay max -corner $corner -from $::term_clocks -to $::busy_d] 0]
    puts [format "eco2: %s, %s setup into busy, res_tready %.1f ps, registers %.1f ps" $when $corner \
      [port_slack $corner] [get_property $terms slack]]
  }
}
# Legalize the new cells alone, beside the busy flop
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name]} { $inst setPlacementStatus [lindex [dict get $standing $name] 0] }
}
check_placement
foreach name $added {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "eco2: %s %s at (%.2f, %.2f) um" $name [[[$block findInst $name] getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Route again only the nets whose pins changed, with the release's layer settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.05
global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco2: [llength $added] cells added, [llength $removed] removed ([join $removed {, }]), [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/$stage.congestion.rpt
detailed_route -output_drc $flow_dir/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antenna_rules $flow_dir/$stage.antenna.rpt

# Time the result on extracted wires
extract_both_corners $flow_dir/$stage.spef

# Size the joining gate on res_tready's path
# Its flavour changes in place, on the same footprint and wires, until the path keeps a margin
# for the sign-off timer.
set port_margin 5
foreach vt {L SL} {
  if {[port_slack slow] >= $port_margin} break
  set master [regsub {_[A-Z]+$} [[$end_gate getMaster] getName] _$vt]
  puts [format "eco2: res_tready to busy %.1f ps at the slow corner, %s becomes %s" [port_slack slow] \
    [$end_gate getName] $master]
  $end_gate swapMaster [$db findMaster $master]
}
write_stage $stage

# Report the stage, and the paths into busy by name
report_stage_timing $stage
write_clock_sinks npu_clk slow $flow_dir/$stage.clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/$stage.electrical.rpt
foreach corner {slow fast} {
  set report $flow_dir/$stage.busy_$corner.rpt
  file delete $report
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -from [get_ports res_tready] -to $busy_d \
      -format full_clock_expanded >> $report
    report_checks -path_delay $side -corner $corner -from $term_clocks -to $busy_d \
      -format full_clock_expanded >> $report
  }
}
report_busy_paths after
