# Final layout of an ECO

source flow/setup.tcl
source flow/stage_reports.tcl
read_db $::env(ECO_FINISH_FROM)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set failures {}

# Fill every row
# The fillers hold no metal but the rails, so they go in after routing and need no new route;
# decap cells are left out because their M1 can break spacing to routed pin access. Each
# threshold flavour has its own implant, so a gap takes the filler of its neighbours' flavour.
set fillers {}
foreach flavour {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect

# Check placement, supplies, antennas and routing rules
if {[catch {check_placement -verbose -report_file_name $flow_dir/6_final.placement.rpt} message]} {
  lappend failures "placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $flow_dir/6_final.$net.grid.rpt} message]} {
    lappend failures "grid $net: $message"
  }
}
set antennas [check_antenna_rules $flow_dir/6_final.antenna.rpt]
if {$antennas} { lappend failures "$antennas antenna violations" }
drt::check_drc -output_file $flow_dir/6_final.drc.rpt
set channel [open $flow_dir/6_final.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$markers} { lappend failures "$markers routing rule markers" }
puts "finish: $markers routing rule markers"

# Write the final database, DEF and netlist before extraction
write_stage 6_final
write_verilog -remove_cells $fillers $flow_dir/6_final.v

# Extract and report
extract_both_corners $flow_dir/6_final.spef
report_stage_timing 6_final
write_clock_sinks npu_clk slow $flow_dir/6_final.clock.rpt
report_clock_latency -corner slow > $flow_dir/6_final.latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_final.electrical.rpt
report_design_area
foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    set slack [worst_slack -corner $corner -$side]
    if {$slack < 0} { lappend failures [format "%s misses by %.1f ps at the %s corner" $name [expr {-$slack}] $corner] }
  }
}

if {[llength $failures]} {
  error "finish: [join $failures {; }]"
}
puts "finish: placement, supplies, routing rules, setup and hold are clean"
