# Routing

source flow/setup.tcl
source flow/stage_reports.tcl
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Layers
# Signals and clocks stay on M2 to M7; clock leaves start on M4 to keep the crowded lower
# layers for signals. The trunk keeps to M5 to M7, where its wide rule is set.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity kept back from the global router
# M2 loses most to the cells' pin access and its rails, and keeps half. The congestion map of
# the built tree shows overflow only on vertical edges, in the pointwise unit east of the banks,
# while M5 to M7 stay under 15% used, so the vertical layers M3, M5 and M7 give back most of
# their share: at 0.15 on M3 and 0.10 above, two edges still overflowed.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.05

# Route globally
global_route -congestion_report_file $flow_dir/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route
write_clock_sinks npu_clk slow $flow_dir/5_1_global_route.clock.rpt
write_stage 5_1_global_route
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  puts "route: stopped after global routing"
  exit
}

# Repair on global routes, rerouting only what changes
# Hold keeps the clock tree stage's 10 ps in hand, which the extracted wires and a top's
# flat timing then eat into.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_2_repair.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_2_repair
global_connect

# Route in detail
detailed_route -output_drc $flow_dir/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
check_antenna_rules $flow_dir/5_route.antenna.rpt

# Write the database before extraction, which drops the router's patches
write_stage 5_route

# Extract and report
extract_both_corners $flow_dir/5_route.spef
report_stage_timing 5_route
write_clock_sinks npu_clk slow $flow_dir/5_route.clock.rpt
report_clock_latency -corner slow > $flow_dir/5_route.latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/5_route.electrical.rpt
report_wire_length -net [get_nets {npu_clk clk_trunk_*}] -detailed_route -verbose > $flow_dir/5_route.trunk.rpt
