# Leakage recovery

source flow/setup.tcl
source flow/stage_reports.tcl
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Extract the routed wires
# A swap to the twin of another threshold keeps the footprint and the pins, so the wires and
# their parasitics stay valid through the whole stage.
extract_both_corners $flow_dir/5_3_recover.spef

set block [ord::get_db_block]
set db [ord::get_db]

# Return the cells that count towards the threshold mix
proc logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend cells $inst
  }
  return $cells
}

# Return the threshold flavour of a cell, or nothing
proc flavour {inst} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { return $vt }
  return {}
}

# Report the threshold mix
proc report_mix {label} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [logic_cells] {
    set vt [flavour $inst]
    if {$vt eq ""} continue
    dict incr counts $vt
    incr total
  }
  puts [format "recover: %s, %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $label $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Return the leakage of the whole block at one corner in mW, macros included
# Leakage needs no switching activity, but the power report wants one for the inputs, so they
# get the activity that the sign-off power figure assumes by default.
set_power_activity -input -activity 0.1 -duty 0.5
proc leakage_mw {corner} {
  with_output_to_variable text [list report_power -corner $corner]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> watts] || ![string is double $watts]} {
    error "recover: no total leakage in the power report:\n$text"
  }
  return [expr {1000.0 * $watts}]
}

# Return the worst setup slack through a cell's output pins
proc cell_slack {inst} {
  set slack Inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF"} { set slack [expr {min($slack, $value)}] }
  }
  return $slack
}

# Return whether a cell drives a clock network
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} { return 1 }
  }
  return 0
}

# Find the twin of a cell in another flavour, with the same outline
proc twin {inst vt} {
  set master [$inst getMaster]
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$vt"]
  set other [$::db findMaster $name]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return {}
  }
  return $other
}

# Return the count of slew, capacitance and fanout violations
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Return the names of the cells that drive or own a pin over its slew, capacitance or fanout limit
proc limit_offenders {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set names [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} continue
    dict set names [get_full_name [get_cells -of_objects $pins]] 1
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
      dict set names [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  dict keys $names
}

# Start figures
report_mix before
set leakage_start [dict create]
foreach corner {slow fast} { dict set leakage_start $corner [leakage_mw $corner] }
lassign [worst_slacks] setup_start hold_start
set limits_start [limit_violations]
puts [format "recover: setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations before" \
  $setup_start $hold_start $limits_start]
puts [format "recover: leakage %.3f mW slow, %.3f mW fast before" \
  [dict get $leakage_start slow] [dict get $leakage_start fast]]

# Guard band
# A swap stands only while setup keeps 15 ps (or what it had, if less), hold keeps what it had,
# and no new slew, capacitance or fanout violation appears, at both corners. The 15 ps cover
# the gap to sign-off's own extraction, which read the worst path 1.5 ps worse than this stage
# in run R05.
set setup_floor [expr {min($setup_start, 15.0)}]
set hold_floor $hold_start
set batch_size 1500
set slack_needed 20.0

# Collect the candidates: logic cells in LVT or SLVT, clock cells left alone, and the cells that
# a configuration keeps by name, such as a tree built to a delay target
set keep_patterns [expr {[info exists ::env(RECOVER_KEEP)] ? $::env(RECOVER_KEEP) : {}}]
set candidates {}
set clock_cells 0
set kept_cells 0
foreach inst [logic_cells] {
  if {[flavour $inst] ni {L SL}} continue
  if {[is_clock_cell $inst]} {
    incr clock_cells
    continue
  }
  set name [$inst getName]
  if {[llength [lmap pattern $keep_patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} {
    incr kept_cells
    continue
  }
  lappend candidates $inst
}
puts "recover: [llength $candidates] candidates, $clock_cells clock cells left alone"
if {[llength $keep_patterns]} { puts "recover: $kept_cells cells kept by name ([join $keep_patterns {, }])" }

# Return whether the design keeps the guard band
proc guard_kept {} {
  lassign [worst_slacks] setup hold
  expr {$setup >= $::setup_floor && $hold >= $::hold_floor && [limit_violations] <= $::limits_start}
}

# Swap a group of cells to another flavour and keep what the guard band allows
# The cells on failing paths and the drivers of new limit violations go back first. If the
# guard band still breaks, a cell of the group slowed a path that runs beside it (through its
# driver into another load), so the group goes back and each half is tried alone.
proc swap_group {cells to} {
  set original [dict create]
  foreach inst $cells {
    dict set original $inst [$inst getMaster]
    $inst swapMaster [twin $inst $to]
  }
  if {[guard_kept]} { return [llength $cells] }
  lassign [worst_slacks] setup hold
  set failing {}
  if {$setup < $::setup_floor} {
    foreach inst $cells {
      if {[cell_slack $inst] < $::setup_floor} { lappend failing $inst }
    }
  }
  if {[limit_violations] > $::limits_start} {
    set offenders [limit_offenders]
    foreach inst $cells {
      if {[$inst getName] in $offenders} { lappend failing $inst }
    }
  }
  foreach inst [lsort -unique $failing] {
    $inst swapMaster [dict get $original $inst]
    dict unset original $inst
  }
  if {[guard_kept]} { return [dict size $original] }
  dict for {inst master} $original { $inst swapMaster $master }
  set kept [dict keys $original]
  if {[llength $kept] < 2} { return 0 }
  set half [expr {[llength $kept] / 2}]
  expr {[swap_group [lrange $kept 0 $half-1] $to] + [swap_group [lrange $kept $half end] $to]}
}

# Swap in two passes: SLVT to LVT, then every LVT cell to RVT
# SLVT leaks far more than LVT and loses less speed to it, so its cells take the slack first.
# Each pass swaps the cells with the most slack first, a batch at a time, and tries each cell
# once.
foreach {from to} {SL L L R} {
  set tried [dict create]
  set round 0
  while 1 {
    set ranked {}
    foreach inst $candidates {
      if {[dict exists $tried $inst] || [flavour $inst] ne $from || [twin $inst $to] eq ""} continue
      set slack [cell_slack $inst]
      if {$slack < $slack_needed} continue
      lappend ranked [list $slack $inst]
    }
    if {![llength $ranked]} break
    incr round
    set batch {}
    foreach pair [lrange [lsort -real -decreasing -index 0 $ranked] 0 $batch_size-1] {
      dict set tried [lindex $pair 1] 1
      lappend batch [lindex $pair 1]
    }
    set kept [swap_group $batch $to]
    lassign [worst_slacks] setup hold
    puts [format "recover: %s to %s round %d, %d tried, %d kept, setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations" \
      $from $to $round [llength $batch] $kept $setup $hold [limit_violations]]
  }
  report_mix "after $from to $to"
}

# End figures
foreach corner {slow fast} {
  puts [format "recover: leakage at the %s corner %.3f mW, was %.3f mW" $corner [leakage_mw $corner] \
    [dict get $leakage_start $corner]]
}
report_stage_timing 5_3_recover
report_mix after
write_stage 5_3_recover
