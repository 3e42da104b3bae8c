# Placement repair and legalization

source flow/setup.tcl
read_db $flow_dir/3_2_scan_stitch.odb
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
check_constraints $flow_dir/3_place.constraints.rpt

# Buffer every signal port, so that each port drives or loads one cell beside its pin
buffer_ports -inputs -outputs

# Fix slew and load on the placed netlist, then legalize
repair_design
detailed_placement
check_placement -verbose

# Give back to later repair the nets that the scan stitching kept from this one
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [string match scan_enable_*_net [$net getName]]} {
    $net setDoNotTouch 0
    incr released
  }
}
if {$released} { puts "place_repair: $released scan_en tree nets open to repair again" }

# Placed timing at the slow corner, with ideal clocks
estimate_parasitics -placement
set report $flow_dir/3_place.timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $report
report_checks -corner slow -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "place_repair: slow corner worst slack %.1f ps, total negative slack %.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]

write_stage 3_place
