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

# Aim and guard band
# The stage aims above the 35% floor, so that later fixes, which add LVT and SLVT cells, leave
# the floor standing. A cell is swapped only with this much setup slack, and the design must
# keep the setup slack that it had, or this margin if it had more.
set rvt_aim 0.40
set keep_margin 10.0
set slack_needed [dict create L 25.0 SL 60.0]
set batch_size 1500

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
  return [expr {double([dict get $counts R]) / $total}]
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

set share [report_mix before]
lassign [worst_slacks] setup_start hold_start
puts [format "recover: setup WNS %.1f ps, hold WNS %.1f ps before" $setup_start $hold_start]
set setup_floor [expr {min($setup_start, $keep_margin)}]
set hold_floor [expr {min($hold_start, 0.0)}]

# Collect the candidates once: logic cells in LVT or SLVT with an RVT twin
set candidates {}
set clock_cells 0
foreach inst [logic_cells] {
  set vt [flavour $inst]
  if {$vt ni {L SL}} continue
  if {[is_clock_cell $inst]} {
    incr clock_cells
    continue
  }
  set rvt [twin $inst R]
  if {$rvt eq ""} continue
  lappend candidates $inst
}
puts "recover: [llength $candidates] candidates, $clock_cells clock cells left alone"

# Swap in batches, most slack first, and undo what breaks the guard band
set tried [dict create]
set round 0
while {$share < $rvt_aim} {
  incr round
  set ranked {}
  foreach inst $candidates {
    if {[dict exists $tried $inst] || [flavour $inst] eq "R"} continue
    set slack [cell_slack $inst]
    if {$slack < [dict get $slack_needed [flavour $inst]]} continue
    lappend ranked [list $slack $inst]
  }
  if {![llength $ranked]} {
    puts "recover: no candidate has the slack for a swap"
    break
  }
  set batch {}
  foreach pair [lrange [lsort -real -decreasing -index 0 $ranked] 0 $batch_size-1] {
    set inst [lindex $pair 1]
    dict set tried $inst [$inst getMaster]
    $inst swapMaster [twin $inst R]
    lappend batch $inst
  }
  lassign [worst_slacks] setup hold
  set undone 0
  while {$setup < $setup_floor || $hold < $hold_floor} {
    set failing {}
    foreach inst $batch {
      if {[flavour $inst] ne "R"} continue
      if {[cell_slack $inst] < $setup_floor} { lappend failing $inst }
    }
    if {![llength $failing]} {
      foreach inst $batch { $inst swapMaster [dict get $tried $inst] }
      set undone [llength $batch]
      lassign [worst_slacks] setup hold
      break
    }
    foreach inst $failing { $inst swapMaster [dict get $tried $inst] }
    incr undone [llength $failing]
    lassign [worst_slacks] setup hold
  }
  set share [report_mix "round $round"]
  puts [format "recover: round %d, %d swapped, %d undone, setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $batch] $undone $setup $hold]
}

# Reports
report_stage_timing 5_3_recover
report_mix after
write_stage 5_3_recover
