# Timing ECO on the routed design

source flow/setup.tcl
source flow/stage_reports.tcl
read_db $flow_dir/5_3_recover.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

# Extract the routed wires
extract_both_corners $flow_dir/5_4_eco.before.spef

# Find what is left to mend
# Hold keeps 5 ps in hand, for the gap between this extraction and sign-off's, so a routed
# hold slack under that is mended too.
set hold_margin 5
report_stage_timing 5_4_eco.before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/5_4_eco.before.electrical.rpt
lassign [worst_slacks] setup hold
set electrical [file size $flow_dir/5_4_eco.before.electrical.rpt]
if {$setup >= 0 && $hold >= $hold_margin && $electrical == 0} {
  puts "eco: nothing to mend, the design passes on as it is"
  write_stage 5_4_eco
  return
}
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, electrical report %d bytes" $setup $hold $electrical]

# Lock every standing cell, so that only new and resized cells move
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Mend on the extracted wires, rerouting only what changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $standing $name] 0]
  }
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
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/5_4_eco.congestion.rpt
global_connect

# Route the changed nets in detail
detailed_route -output_drc $flow_dir/5_4_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antenna_rules $flow_dir/5_4_eco.antenna.rpt
write_stage 5_4_eco

# Check the result on extracted wires
extract_both_corners $flow_dir/5_4_eco.spef
report_stage_timing 5_4_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/5_4_eco.electrical.rpt
