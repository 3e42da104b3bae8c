# Clock-pin slew at the typical corner

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# Limit and guard band
# Sign-off limits clock-pin slew to 60 ps at the typical corner on this kit. The tree is built
# and repaired at the slow and fast corners only, so the check keeps a tenth of the limit in hand.
set slew_limit 60.0
set slew_margin 6.0

# Read the typical corner alone, with the SRAMs' typical view
define_corners typical
foreach flavour {RVT LVT SLVT} {
  foreach library {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_[format $library $flavour]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty -corner typical $platform/lib/NLDM/$master.lib
}

# Time the final layout on its extracted wires
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner typical $flow_dir/6_final.spef
report_worst_slack -max

# Collect the slew at every register, macro and clock gate clock pin
set pins [all_registers -clock_pins]
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  lappend pins {*}[get_pins -of_objects $gate -filter "name == CLK"]
}
set slews {}
foreach pin $pins {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst worst_pin
set over 0
foreach entry $slews {
  if {[lindex $entry 0] >= $slew_limit - $slew_margin} { incr over }
}

# Write the report, worst pins first
set report [open $flow_dir/6_final.clock_slew.rpt w]
puts $report [format "clock pins %d, worst slew %.1f ps at %s" [llength $slews] $worst $worst_pin]
puts $report [format "limit %.1f ps, guard band %.1f ps, pins at or over %.1f ps: %d" \
  $slew_limit $slew_margin [expr {$slew_limit - $slew_margin}] $over]
foreach entry [lrange $slews 0 19] {
  puts $report [format "%7.1f  %s" {*}$entry]
}
close $report

puts [format "clock_slew: typical corner, %d clock pins, worst %.1f ps at %s (limit %.0f ps, %.1f ps to spare)" \
  [llength $slews] $worst $worst_pin $slew_limit [expr {$slew_limit - $worst}]]
foreach entry [lrange $slews 0 4] {
  puts [format "  %7.1f  %s" {*}$entry]
}
if {$over} {
  error [format "clock_slew: %d clock pins at or over %.1f ps, the limit less its guard band" $over \
    [expr {$slew_limit - $slew_margin}]]
}
