# Stage reports

# Write the arrival of every npu_clk sink at one corner, macros' clock pins included.
# Lines are "register PIN PS" or "macro PIN PS"; clock gates are left out because they
# sit above the sinks that they feed.
proc write_clock_sinks {clock corner path} {
  set block [ord::get_db_block]
  set out [open $path w]
  puts $out "clock $clock corner $corner"
  set registers 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    puts $out [format "register %s %.2f" [get_full_name $pin] [clock_arrival_at $pin $corner]]
    incr registers
  }
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
      set pin [sta::db_to_sta_pin $iterm]
      puts $out [format "macro %s %.2f" [get_full_name $pin] [clock_arrival_at $pin $corner]]
      incr macros
    }
  }
  puts $out "end registers $registers macros $macros"
  close $out
  puts "clocks: $path, $registers registers, $macros macro clock pins"
}

# Return the latest rising arrival at a clock pin, read from report_arrival
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set late {}
  regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late
  if {$late eq ""} { error "no rising clock arrival at [get_full_name $pin]:\n$text" }
  return $late
}

# Report setup and hold at both corners under a stage's name
proc report_stage_timing {stage} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::flow_dir/$stage.setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
      > $::flow_dir/$stage.hold_$corner.rpt
    puts [format "timing: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Return the worst setup and hold slack over both corners
proc worst_slacks {} {
  set setup Inf
  set hold Inf
  foreach corner {slow fast} {
    set setup [expr {min($setup, [worst_slack -corner $corner -max])}]
    set hold [expr {min($hold, [worst_slack -corner $corner -min])}]
  }
  list $setup $hold
}

# Extract the routed wires and time both corners with them
# The kit has one set of extraction rules, so both corners read the same parasitics.
proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Check antennas, or say plainly that the technology LEF gives no rule to check against
proc check_antenna_rules {report} {
  set ruled 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} { set ruled 1 }
  }
  if {!$ruled} {
    puts "antennas: not checked, the technology LEF has no antenna rules"
    return 0
  }
  set count [check_antennas -report_file $report]
  puts "antennas: $count violations"
  return $count
}
