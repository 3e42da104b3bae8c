# ECO 1: SRAM clock gates

source flow/setup.tcl
source flow/stage_reports.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Take out the fill, so that the new cells find room
remove_fillers

# Record the standing cells, which stay where they are
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the incremental global route with the release's layer settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.05
global_route -start_incremental

# Logic cone helpers
# The enable of each gate is the macro's ce_in with scan_en at 0. The nets that scan_en reaches
# through logic are evaluated with it at 0, and every other net of the cone is an input of the
# new enable gate.
set scan_net [[$block findBTerm scan_en] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc holds_state {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [string match {[DS][FDL][FHL]*} [$master getName]]
}

set scan_reach [dict create]
proc reached_by_scan {net} {
  global scan_reach scan_net
  set name [$net getName]
  if {[dict exists $scan_reach $name]} { return [dict get $scan_reach $name] }
  set reached 0
  if {$name eq [$scan_net getName]} {
    set reached 1
  } else {
    set driver [driver_of $net]
    if {$driver ne "" && ![holds_state [$driver getInst]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reached_by_scan [$iterm getNet]]} {
          set reached 1
          break
        }
      }
    }
  }
  dict set scan_reach $name $reached
  return $reached
}

proc cell_function {master pin} {
  return [get_property [lindex [get_lib_pins $master/$pin] 0] function]
}

# Evaluate a Liberty function with the pin values given in a dict
proc evaluate {function values} {
  set text [string map {* " && " + " || "} $function]
  regsub -all {\m([A-Za-z][A-Za-z0-9_]*)\M} $text {[dict get $values \1]} text
  return [expr [subst $text]]
}

# Collect the inputs of the scan-reached part of a cone
proc cone_inputs {net} {
  global scan_net
  if {[$net getName] eq [$scan_net getName]} { return {} }
  if {![reached_by_scan $net]} { return [list [$net getName]] }
  set inputs {}
  foreach iterm [[[driver_of $net] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs {*}[cone_inputs [$iterm getNet]]
    }
  }
  return [lsort -unique $inputs]
}

# Value of a net with scan_en at 0 and the cone's inputs as given
proc cone_value {net inputs} {
  global scan_net
  set name [$net getName]
  if {$name eq [$scan_net getName]} { return 0 }
  if {[dict exists $inputs $name]} { return [dict get $inputs $name] }
  set driver [driver_of $net]
  set inst [$driver getInst]
  set values [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set values [[$iterm getMTerm] getName] [cone_value [$iterm getNet] $inputs]
    }
  }
  return [evaluate [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] $values]
}

# Truth table of a cone over its inputs, one bit per input combination
proc cone_table {net names} {
  set table {}
  set count [llength $names]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set inputs [dict create]
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set inputs [lindex $names $bit] [expr {($row >> $bit) & 1}]
    }
    lappend table [cone_value $net $inputs]
  }
  return $table
}

# Single-output RVT cells that may serve as the enable gate, smallest first
set candidates {}
foreach lib [$db getLibs] {
  if {![string match *_R_* [$lib getName]]} continue
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(INV|BUF|AND|OR|NAND|NOR|AO|OA|AOI|OAI)[0-9]*x[0-9]+_} $name]} continue
    if {[string match *xp* $name] || [string match *x1p* $name] || [string match *f_* $name]} continue
    set in {}
    set out {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { lappend in [$mterm getName] } else { lappend out [$mterm getName] }
    }
    if {[llength $out] != 1 || [llength $in] > 5} continue
    lappend candidates [list [expr {[$master getWidth]}] $name $in [lindex $out 0]]
  }
}
set candidates [lsort -integer -index 0 $candidates]

proc permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Find the smallest cell whose function over some order of the inputs equals the table
proc match_cell {table names} {
  global candidates
  set count [llength $names]
  foreach candidate $candidates {
    lassign $candidate width master pins output
    if {[llength $pins] != $count} continue
    set function [cell_function $master $output]
    foreach order [permutations $names] {
      set same 1
      for {set row 0} {$row < (1 << $count)} {incr row} {
        set values [dict create]
        foreach pin $pins name $order {
          dict set values $pin [expr {($row >> [lsearch -exact $names $name]) & 1}]
        }
        if {[evaluate $function $values] != [lindex $table $row]} {
          set same 0
          break
        }
      }
      if {$same} { return [list $master $output [lmap pin $pins name $order { list $pin $name }]] }
    }
  }
  return {}
}

# Drop the inputs that the table does not depend on
proc support {table names} {
  set kept {}
  set count [llength $names]
  for {set bit 0} {$bit < $count} {incr bit} {
    for {set row 0} {$row < (1 << $count)} {incr row} {
      if {($row >> $bit) & 1} continue
      if {[lindex $table $row] != [lindex $table [expr {$row | (1 << $bit)}]]} {
        lappend kept [lindex $names $bit]
        break
      }
    }
  }
  return $kept
}

# Insert a gate at each macro
set added {}
set removed {}
set touched [dict create]
set macros [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
}] {.}]
foreach name $macros {
  set macro [$block findInst $name]
  set prefix [regsub {\.u_macro$} [$macro getName] ""]

  # Find the macro's clock buffer, whose place the gate takes
  set clock_net [[$macro findITerm clk] getNet]
  set buffer [[driver_of $clock_net] getInst]
  if {[llength [$clock_net getITerms]] != 2 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco1: [$macro getName] has no clock buffer of its own"
  }
  set tree_net [[$buffer findITerm A] getNet]
  set location [$buffer getLocation]

  # Take out a delay buffer that serves this macro alone, since the gate is slower than the
  # buffer that it replaces
  set delay [[driver_of $tree_net] getInst]
  if {[llength [$tree_net getITerms]] == 2 && [string match clk_delay_* [$delay getName]]} {
    set upper_net [[$delay findITerm A] getNet]
    foreach iterm [$delay getITerms] { $iterm disconnect }
    lappend removed [$delay getName]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $tree_net
    set tree_net $upper_net
  }

  # Derive the enable from ce_in with scan_en at 0
  set enable_net [[$macro findITerm ce_in] getNet]
  set names [cone_inputs $enable_net]
  set table [cone_table $enable_net $names]
  set names [support $table $names]
  set table [cone_table $enable_net $names]
  set match [match_cell $table $names]
  if {$match eq ""} { error "eco1: no single cell gives the enable of [$macro getName] over $names ($table)" }
  lassign $match enable_master enable_output pin_map

  # Replace the buffer by the gate
  foreach iterm [$buffer getITerms] { $iterm disconnect }
  lappend removed [$buffer getName]
  odb::dbInst_destroy $buffer
  set gate [odb::dbInst_create $block $gate_master $prefix.u_clock_gate.u_icg]
  [$gate findITerm CLK] connect $tree_net
  [$gate findITerm GCLK] connect $clock_net

  # Drive the gate's enable
  set enable [odb::dbInst_create $block [$db findMaster $enable_master] $prefix.eco1_enable]
  set gate_enable [odb::dbNet_create $block $prefix.eco1_enable_net]
  [$enable findITerm $enable_output] connect $gate_enable
  foreach pair $pin_map {
    lassign $pair pin name
    [$enable findITerm $pin] connect [$block findNet $name]
    dict set touched $name 1
  }
  [$gate findITerm ENA] connect $gate_enable

  # Tie the test enable low
  set tie [odb::dbInst_create $block $tie_master $prefix.eco1_tie_low]
  set tie_net [odb::dbNet_create $block $prefix.eco1_tie_low_net]
  [$tie findITerm L] connect $tie_net
  [$gate findITerm SE] connect $tie_net

  # Put the new cells where the buffer stood, for the legalizer to settle
  foreach inst [list $gate $enable $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]
  }
  foreach net [list $tree_net $clock_net $gate_enable $tie_net] { dict set touched [$net getName] 1 }
  puts [format "eco1: %s gate at (%.2f, %.2f) um, enable %s on %s" [$macro getName] \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] $enable_master \
    [join [lmap pair $pin_map { join $pair = }] {, }]]
}
global_connect

# Legalize the new cells alone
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

# Route again only the nets whose pins changed
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/eco1_1_gates.congestion.rpt
detailed_route -output_drc $flow_dir/eco1_1_gates.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_stage eco1_1_gates

# Time the result on extracted wires
extract_both_corners $flow_dir/eco1_1_gates.spef
report_stage_timing eco1_1_gates
write_clock_sinks npu_clk slow $flow_dir/eco1_1_gates.clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/eco1_1_gates.electrical.rpt
