# Clock tree

source flow/setup.tcl
source flow/stage_reports.tcl
read_db $flow_dir/3_place.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Estimate clock wires as M5
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock cells, all LVT
set trunk_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set group_buffer BUFx4_ASAP7_75t_L

# Return the centre of an instance in microns
proc centre_um {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Return the centroid of a list of pins' instances in microns
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre_um [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Split sinks into groups of equal count, cutting across x and y in turn
proc split_sinks {sinks levels {axis 0}} {
  if {$levels == 0 || [llength $sinks] < 2} { return [list $sinks] }
  set keyed [lmap iterm $sinks { list [lindex [centre_um [$iterm getInst]] $axis] $iterm }]
  set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {1 - $axis}]
  concat [split_sinks [lrange $sorted 0 $half-1] [expr {$levels - 1}] $next] \
         [split_sinks [lrange $sorted $half end] [expr {$levels - 1}] $next]
}

# Split sinks at the median of the wider side of their bounding box until each group holds at
# most size sinks and spans at most span um in width and height together
proc cluster_sinks {sinks size span} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [centre_um [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $size && $width + $height <= $span)} { return [list $sinks] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $sinks { list [lindex [centre_um [$iterm getInst]] $axis] $iterm }]
  set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster_sinks [lrange $sorted 0 $half-1] $size $span] [cluster_sinks [lrange $sorted $half end] $size $span]
}

# Add one clock buffer driving a new net
proc add_clock_buffer {name master_name x y input_net} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set x0 [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set y0 [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return [list $inst $output_net]
}

# Return whether a pin is a clock gate's clock input
proc is_gate_clock {iterm} {
  expr {[[$iterm getInst] findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# Take the macros' clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers; they are hung on the register tree once it is built.
# A macro behind a clock gate of its own leaves the gate's clock pin off the tree instead, and
# the gate later stands where the macro's buffer would.
set macro_pins {}
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "macro [$inst getName] has no clock net" }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
    if {[llength [$net getITerms]] != 2} { error "macro gate [[$driver getInst] getName] drives more than its macro" }
    set gate [$driver getInst]
    dict set macro_gates [$gate getName] $inst
    set iterm [$gate findITerm CLK]
  }
  lappend macro_pins $iterm
  $iterm disconnect
}
puts "cts: took [llength $macro_pins] macro clock pins off the tree, [dict size $macro_gates] of them gated"

# Split the clock gates of wide banks
# Synthesis gives each enable one gate, however many registers it clocks, and the widest gates
# clock thousands of the pointwise unit's registers. Behind one gate such a bank needs a deep
# tree of its own, late by the depth that no other branch has. Each gate is therefore copied,
# with the same enable and test enable, once for each cluster of at most a leaf's worth of its
# sinks, and the copy stands at the cluster's centroid and drives it as the leaf of the tree.
# The gates are sized up to ICGx5 to drive a leaf's load with a leaf buffer's edge.
# A cluster also spans at most 30 um: the registers of one bank can lie across the whole unit,
# and leaves cut by count alone ran up to 90 um, with clock-pin edges of 57 ps at the typical
# corner.
set gate_sinks 16
set gate_span 30.0
set gate_master ICGx5_ASAP7_75t_L
set copies 0
set split_gates 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL" || [dict exists $macro_gates [$inst getName]]} continue
  set loads {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend loads $iterm }
  }
  if {[[$inst getMaster] getName] ne $gate_master} { $inst swapMaster [[ord::get_db] findMaster $gate_master] }
  if {![llength $loads]} continue
  set clusters [cluster_sinks $loads $gate_sinks $gate_span]
  if {[llength $clusters] == 1} continue
  lassign [centroid [lindex $clusters 0]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set name [$inst getName]_copy$index
    set copy [odb::dbInst_create $block $master $name]
    lassign [centroid $cluster] x y
    $copy setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
  incr split_gates
}
detailed_placement
puts "cts: split $split_gates clock gates of more than $gate_sinks sinks or $gate_span um into $copies more copies"

# Group the npu_clk sinks into regions of equal count
set region_levels 2
set clock_port [$block findBTerm npu_clk]
set source_net [$clock_port getNet]
set sinks {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend sinks $iterm }
}
set regions [split_sinks $sinks $region_levels]

# Place a gate branch and a register branch at each region's centroids
# Clock gates get a branch of their own, so that the time through a gate and its tree is not
# balanced against registers that share a leaf with the gate.
set branches {}
set index 0
foreach region $regions {
  set gates {}
  set registers {}
  foreach iterm $region {
    if {[is_gate_clock $iterm]} { lappend gates $iterm } else { lappend registers $iterm }
  }
  foreach kind {gates registers} {
    set members [set $kind]
    if {![llength $members]} continue
    lappend branches [list clk_${kind}_$index $members {*}[centroid $members]]
  }
  incr index
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap branch $branches { lindex $branch 2 }]] / [llength $branches]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap branch $branches { lindex $branch 3 }]] / [llength $branches]}]

# Build the trunk from the north pin
# The root buffer stands under the pin, the centre buffer at the mean of the branches.
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMax] / double($dbu) - 1.0}]
lassign [add_clock_buffer clk_trunk_root $trunk_buffer $port_x $root_y $source_net] root_inst spine_net
lassign [add_clock_buffer clk_trunk_centre $trunk_buffer $centre_x $centre_y $spine_net] centre_inst fanout_net
puts [format "cts: trunk root at (%.1f, %.1f) um, centre at (%.1f, %.1f) um" $port_x $root_y $centre_x $centre_y]
set trunk_insts [list $root_inst $centre_inst]
set branch_nets {}
foreach branch $branches {
  lassign $branch name members x y
  lassign [add_clock_buffer $name $branch_buffer $x $y $fanout_net] inst net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend trunk_insts $inst
  lappend branch_nets $net
  puts [format "  branch %s at (%.1f, %.1f) um: %d sinks" $name $x $y [llength $members]]
}

# Legalize the trunk and fix it in place
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}

# Route the trunk wide and spaced
# The kit's width tables allow no double width on M5 to M7: the next legal widths are 0.12 um
# (M5) and 0.16 um (M6, M7), five times the least, and any wire wider than the least needs
# 0.072 um of space. A rule of double width is routed at the least width instead, without its
# spacing, so the trunk takes the next legal width and the space that it needs. The other
# layers keep their own width and space, named so that none is left to a default.
create_ndr -name clock_trunk -width {M1:M4 *1 M5 0.12 M6 0.16 M7 0.16 M8:Pad *1} \
  -spacing {M1:M4 *1 M5:M7 0.072 M8:Pad *1}
foreach net [list $source_net $spine_net $fanout_net] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [$net getName]
}

# Build the trees below the branches and hclk's tree
# The gated nets are left out: each gate drives its own leaf.
set hclk_net [[$block findBTerm hclk] getNet]
set clock_nets [concat [$hclk_net getName] [lmap net $branch_nets { $net getName }]]
puts "cts: tree builder takes hclk and [llength $branch_nets] branches"

# Aim the leaves at 60 ps at the slow corner, which keeps the typical corner's edges inside its
# 60 ps limit; the builder's own aim of 38 ps costs a level of buffers on the wide branches. A
# configuration may aim lower where the typical edges come out within the final check's guard band.
set tree_slew [expr {[info exists ::env(CTS_LEAF_SLEW_PS)] ? $::env(CTS_LEAF_SLEW_PS) : 60}]
clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -root_buf $branch_buffer \
  -apply_ndr root_only -max_slew $tree_slew

# Find the nets one level above the register branches' leaves
set feeders {}
set frontier [lmap net $branch_nets { if {[string match clk_registers* [$net getName]]} { set net } else continue }]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output_net [[$inst findITerm Y] getNet]
      lappend next $output_net
      foreach load [$output_net getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK" && ![is_gate_clock $load]} {
          lappend feeders $net
          break
        }
      }
    }
  }
  set frontier $next
}
set feeders [lsort -unique $feeders]
if {![llength $feeders]} { error "no ungated register tree to hang the macros on" }

# Find the nets that clock the gates of the registers, where a macro's own gate hangs, so that
# the macro is clocked through a gate at the same level as the gated registers. The register
# tree can lie far from a macro in a gated unit: the weight SRAM's nearest feeder was 80 um away,
# and the wire gave its gate a clock edge of 66 ps at the typical corner.
set gate_feeders {}
if {[dict size $macro_gates]} {
  set frontier $branch_nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_gate_clock $iterm]} {
          lappend gate_feeders $net
          continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set frontier $next
  }
  set gate_feeders [lsort -unique $gate_feeders]
  if {![llength $gate_feeders]} { error "no clock gate tree to hang the macros' gates on" }
}

# Hang each macro on the register tree through a buffer beside its clock pin, or through its
# own gate, which takes the buffer's place
# The buffer aims just past the 6 um halo on the macro's pin side.
set index 0
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  set gate {}
  if {[dict exists $macro_gates [$macro getName]]} {
    set gate $macro
    set macro [dict get $macro_gates [$gate getName]]
  }
  set box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set macro_box [$macro getBBox]
  set west [expr {abs($pin_x * $dbu - [$macro_box xMin]) < abs($pin_x * $dbu - [$macro_box xMax])}]
  set best {}
  set best_distance Inf
  foreach net [expr {$gate eq "" ? $feeders : $gate_feeders}] {
    foreach member [$net getITerms] {
      lassign [centre_um [$member getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  set buffer_x [expr {$west ? $pin_x - 7.0 : $pin_x + 7.0}]
  if {$gate ne ""} {
    set master [$gate getMaster]
    $gate setLocation [expr {round($buffer_x * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round($pin_y * $dbu - [$master getHeight] / 2.0)}]
    $iterm connect $best

    # Size up the leaf's driver a step, since the gate and its wire come on top of the load that
    # the tree builder sized it for: the first such layout gave that leaf's other gates clock edges
    # of 58 ps at the typical corner
    set driver [[$best getFirstOutput] getInst]
    set size [lsearch -exact $tree_buffers [[$driver getMaster] getName]]
    if {$size >= 0 && $size < [llength $tree_buffers] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $tree_buffers $size+1]]
    }
    puts [format "  %s/clk hung on %s through %s, %.1f um away, driven by %s" [$macro getName] [$best getName] \
      [$gate getName] $best_distance [[$driver getMaster] getName]]
    continue
  }
  lassign [add_clock_buffer clk_macro_$index $macro_buffer $buffer_x $pin_y $best] buffer_inst buffer_net
  $iterm connect $buffer_net
  puts [format "  %s/clk hung on %s, %.1f um away" [$macro getName] [$best getName] $best_distance]
  incr index
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_sinks npu_clk slow $flow_dir/4_cts.clock_tree.rpt

# Return the net below a load of the clock network, or nothing at a sink
proc child_net {iterm} {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
  if {[is_gate_clock $iterm]} { return [[$inst findITerm GCLK] getNet] }
  return {}
}

# Return the earliest and latest sink arrival below a load of the clock network
proc arrival_range {iterm} {
  global arrivals ranges
  set net [child_net $iterm]
  if {$net eq ""} {
    if {![dict exists $arrivals $iterm]} { return {} }
    set time [dict get $arrivals $iterm]
    return [list $time $time]
  }
  set key [$net getName]
  if {[dict exists $ranges $key]} { return [dict get $ranges $key] }
  set range {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set below [arrival_range $load]
    if {![llength $below]} continue
    if {![llength $range]} {
      set range $below
    } else {
      set range [list [expr {min([lindex $range 0], [lindex $below 0])}] [expr {max([lindex $range 1], [lindex $below 1])}]]
    }
  }
  dict set ranges $key $range
  return $range
}

# Delay some loads of a net by a chain of buffers, and note the chain from its loads upward
proc add_delay_chain {net iterms count} {
  global delay_buffer group_buffer delay_index chains
  lassign [centroid $iterms] x y
  set pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]
  set first [expr {[llength $iterms] > 4 ? $group_buffer : $delay_buffer}]
  set chain {}
  for {set step 0} {$step < $count} {incr step} {
    set cell [expr {$step == 0 ? $first : $delay_buffer}]
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clk_delay_$delay_index -net_name clk_delay_${delay_index}_net]
    set pins [get_pins [get_full_name $inst]/A]
    lappend chain [get_full_name $inst]
    incr delay_index
  }
  lappend chains $chain
}

# Delay the early branches of a net into the window below the latest sink
# A load whose sinks lie close together is delayed as a whole; a spread one is taken apart.
# Buffers and gates get a chain each, registers of one leaf that need the same delay share one.
proc balance_net {net target window step} {
  set shifts {}
  set early_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set range [arrival_range $iterm]
    if {![llength $range]} continue
    lassign $range early late
    if {$early >= $target - $window} continue
    set below [child_net $iterm]
    set count [expr {int(ceil(($target - $window - $early) / $step))}]
    set room [expr {$target - $late}]
    while {$count > 0 && $count * $step > $room + $window / 4.0} { incr count -1 }
    if {$below ne "" && ($late - $early > $window / 2.0 || $count == 0)} {
      balance_net $below $target $window $step
    } elseif {$count > 0 && $below ne ""} {
      dict lappend shifts [list $count [$iterm getInst]] $iterm
    } elseif {$count > 0} {
      dict lappend shifts [list $count registers] $iterm
    } else {
      incr early_loads
    }
  }
  if {$early_loads} { puts "  $early_loads loads of [$net getName] stay early" }
  dict for {key iterms} $shifts {
    set count [lindex $key 0]
    puts "  $count delay buffers ahead of [llength $iterms] loads of [$net getName]"
    add_delay_chain $net $iterms $count
  }
}

# Read the slow-corner arrival of every npu_clk sink
proc read_arrivals {} {
  global arrivals ranges
  set arrivals {}
  set ranges {}
  foreach pin [all_registers -clock npu_clk -rise_clock npu_clk -clock_pins] {
    dict set arrivals [sta::sta_to_db_pin $pin] [clock_arrival_at $pin slow]
  }
}

# Shorten the chains of this pass whose sinks came out past the target, a buffer a sweep; a
# chain may end a quarter of the window late, as balance_net allows
proc trim_chains {target slack} {
  global chains
  set removed 0
  while 1 {
    set late {}
    set kept {}
    foreach chain $chains {
      if {![llength $chain]} continue
      set bottom [sta::sta_to_db_inst [get_cells [lindex $chain 0]]]
      set range [arrival_range [$bottom findITerm A]]
      if {[llength $range] && [lindex $range 1] > $target + $slack} {
        lappend late [lindex $chain end]
        set chain [lrange $chain 0 end-1]
      }
      lappend kept $chain
    }
    set chains $kept
    if {![llength $late]} break
    # An empty or unmatched list would strip every buffer, the clock tree's too
    set cells [get_cells $late]
    if {[llength $cells] != [llength $late]} { error "delay buffers not found: $late" }
    remove_buffers $cells
    incr removed [llength $late]
    estimate_parasitics -placement
    read_arrivals
  }
  return $removed
}

# Balance the npu_clk tree in passes
# The tree builder balances each net apart, so branches behind gates of different fanout, the
# register branches and the macros' buffers arrive at different times. Early ones get delay
# buffers at the highest point where their sinks lie within the window below the latest sink
# of the built tree. Chains are sized on a buffer's slow-corner delay; one whose sinks come out
# past the target loses buffers again, and the next pass adds what is still missing.
set delay_index 0
set window 30.0
set step 25.0
set npu_roots [lmap net $branch_nets { $net getName }]
set target {}
for {set pass 1} {$pass <= 4} {incr pass} {
  read_arrivals
  set times [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  if {$target eq ""} { set target $latest }
  puts [format "cts: balance pass %d, sinks from %.1f to %.1f ps, target %.1f ps" $pass $earliest $latest $target]
  if {$latest - $earliest <= $window} break
  set chains {}
  set before $delay_index
  foreach name $npu_roots { balance_net [$block findNet $name] $target $window $step }
  if {$delay_index == $before} break
  detailed_placement
  estimate_parasitics -placement
  read_arrivals
  set removed [trim_chains $target [expr {$window / 4.0}]]
  puts "cts: balance pass $pass, [expr {$delay_index - $before}] delay buffers, $removed taken out again"
}
write_clock_sinks npu_clk slow $flow_dir/4_cts.clock_balanced.rpt

# Time port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_constraints $flow_dir/4_cts.constraints.rpt
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

# Repair setup, then hold
# Hold aims 10 ps past the limit: a block's hold reads 4 to 6 ps worse inside a top than alone,
# and estimates before routing differ from extracted wires by a few ps more. Each further 5 ps
# of margin pads about a thousand more scan shift paths.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_clock_latency -corner slow > $flow_dir/4_cts.latency.rpt
write_clock_sinks npu_clk slow $flow_dir/4_cts.clock.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/4_cts.setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/4_cts.hold_$corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/4_cts.electrical.rpt

write_stage 4_cts
