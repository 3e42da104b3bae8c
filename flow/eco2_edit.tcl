# ECO 2: gates of busy's end

# The layout stage and the netlist edit both source this file; the new cells get a place only
# where ::eco2_placed is set.

# Find a register by its RTL name
proc register {pattern} {
  set found [lsearch -all -inline -regexp [lmap inst [$::block getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} { error "eco2: [llength $found] registers match $pattern" }
  return [$::block findInst [lindex $found 0]]
}

proc inverted_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { error "eco2: [$inst getName] has no QN net" }
  return $net
}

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

# Whether a port reaches a net through logic alone
proc reached_from_port {net port {seen {}}} {
  if {[lsearch -exact $seen [$net getName]] >= 0} { return 0 }
  lappend seen [$net getName]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  set driver [driver_of $net]
  if {$driver eq "" || [holds_state [$driver getInst]]} { return 0 }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reached_from_port [$iterm getNet] $port $seen]} {
      return 1
    }
  }
  return 0
}

proc cell_function {master pin} {
  return [get_property [lindex [get_lib_pins $master/$pin] 0] function]
}

# Evaluate a Liberty function with the pin values given in a dict
proc evaluate {function values} {
  set text [string map {* " && " + " || " ! " !"} $function]
  regsub -all {\m([A-Za-z][A-Za-z0-9_]*)\M} $text {[dict get $values \1]} text
  return [expr [subst $text]]
}

# Whether a single-output cell's output rises with one input, over every value of the others
proc positive_unate {master output pin} {
  set function [cell_function $master $output]
  set pins {}
  foreach mterm [[$::db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
  }
  set others [lsearch -all -inline -not -exact $pins $pin]
  set rising 0
  set falling 0
  for {set row 0} {$row < (1 << [llength $others])} {incr row} {
    set values [dict create]
    foreach other $others bit [lsearch -all $others *] { dict set values $other [expr {($row >> $bit) & 1}] }
    dict set values $pin 0
    set low [evaluate $function $values]
    dict set values $pin 1
    set high [evaluate $function $values]
    if {$high > $low} { set rising 1 }
    if {$high < $low} { set falling 1 }
  }
  if {$rising && $falling} { error "eco2: $master is not unate in $pin" }
  return $rising
}

# Registers that the new terms read
set busy [register {^u_ctrl\.busy\$}]
set accepting [register {^u_act_input\.accepting\$}]
set layer_start [register {^u_ctrl\.layer_start\$}]
set rows_done {}
set out_rows {}
foreach bit {0 1 2 3 4} {
  lappend rows_done [register [format {^u_res\.rows_done\\?\[%d\\?\]\$} $bit]]
  lappend out_rows [register [format {^u_ctrl\.cfg_out_rows\\?\[%d\\?\]\$} $bit]]
}

# Find where layer_done enters the busy flop's next state
# Of the inputs of the cell that drives busy's D pin, only layer_done's is reached from the
# res_tready port. That cell is unate in it, which gives the term's polarity.
set next_state [[driver_of [[$busy findITerm D] getNet]] getInst]
set entry {}
foreach iterm [$next_state getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  if {[reached_from_port [$iterm getNet] res_tready]} { lappend entry $iterm }
}
if {[llength $entry] != 1} {
  error "eco2: [llength $entry] inputs of [$next_state getName] are reached from res_tready"
}
set entry [lindex $entry 0]
set done_net [$entry getNet]
set next_master [[$next_state getMaster] getName]
set output_pin [[[driver_of [[$busy findITerm D] getNet]] getMTerm] getName]
set done_inverted [positive_unate $next_master $output_pin [[$entry getMTerm] getName]]
puts [format "eco2: layer_done enters %s (%s) at %s on net %s, %s" [$next_state getName] $next_master \
  [[$entry getMTerm] getName] [$done_net getName] [expr {$done_inverted ? "inverted" : "true"}]]

# Build the register terms
# Every register offers only its inverted output, so rows_done equals R where each pair of
# inverted bits agrees, and accepting low and layer_start low read as their outputs high. The
# comparison stands beside the registers that it reads, because cfg_out_rows also starts the
# input buffer's row paths, which lost 15 ps at 943 ps when their nets were drawn out to busy.
# Only the joined term runs to busy.
set added {}
set removed {}
set touched [dict create]

proc add_cell {master name inputs output location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
  }
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm $output] connect $net
  dict set ::touched [$net getName] 1
  if {$::eco2_placed} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  lappend ::added $name
  return $net
}

set x 0
set y 0
foreach register $out_rows {
  lassign [$register getLocation] register_x register_y
  incr x $register_x
  incr y $register_y
}
set beside_registers [list [expr {$x / 5}] [expr {$y / 5}]]
set beside_busy [$next_state getLocation]

set equal {}
foreach bit {0 1 2 3 4} {
  lappend equal [add_cell XNOR2x1_ASAP7_75t_R u_ctrl.eco2_row_equal_$bit \
    [list A [inverted_output [lindex $rows_done $bit]] B [inverted_output [lindex $out_rows $bit]]] Y \
    [[lindex $out_rows $bit] getLocation]]
}
set low_bits [add_cell AND4x1_ASAP7_75t_R u_ctrl.eco2_rows_low \
  [list A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2] D [lindex $equal 3]] Y $beside_registers]
set high_idle [add_cell AND3x1_ASAP7_75t_R u_ctrl.eco2_rows_high_idle \
  [list A [lindex $equal 4] B [inverted_output $accepting] C [inverted_output $layer_start]] Y $beside_registers]
set ended [add_cell AND2x2_ASAP7_75t_R u_ctrl.eco2_ended [list A $low_bits B $high_idle] Y $beside_registers]

# Join layer_done and the terms in one gate beside busy's next-state cell
# An inverted layer_done that comes from an inverter of its own is taken from the inverter's
# input, and the new gate takes the inverter's place, so that res_tready sees no more gates
# than before. The gate is the output's complement, (done & ~accepting) | ended.
set end_vt R
set done_driver [[driver_of $done_net] getInst]
if {$done_inverted && [string match INV* [[$done_driver getMaster] getName]] && [llength [$done_net getITerms]] == 2} {
  set done_true [[$done_driver findITerm A] getNet]
  $entry disconnect
  foreach iterm [$done_driver getITerms] { $iterm disconnect }
  lappend removed [$done_driver getName]
  odb::dbInst_destroy $done_driver
  odb::dbNet_destroy $done_net
  dict set touched [$done_true getName] 1
  set end_net [add_cell AOI21x1_ASAP7_75t_$end_vt u_ctrl.eco2_layer_end \
    [list A1 $done_true A2 [inverted_output $accepting] B $ended] Y $beside_busy]
} elseif {$done_inverted} {
  set not_ended [add_cell INVx1_ASAP7_75t_R u_ctrl.eco2_not_ended [list A $ended] Y $beside_busy]
  set open_input [add_cell INVx1_ASAP7_75t_R u_ctrl.eco2_input_open [list A [inverted_output $accepting]] Y \
    [$accepting getLocation]]
  set end_net [add_cell OA21x2_ASAP7_75t_$end_vt u_ctrl.eco2_layer_end \
    [list A1 $done_net A2 $open_input B $not_ended] Y $beside_busy]
  dict set touched [$done_net getName] 1
} else {
  set end_net [add_cell AO21x2_ASAP7_75t_$end_vt u_ctrl.eco2_layer_end \
    [list A1 $done_net A2 [inverted_output $accepting] B $ended] Y $beside_busy]
  dict set touched [$done_net getName] 1
}
set end_gate [$block findInst u_ctrl.eco2_layer_end]

# Feed the end into busy's next state in place of layer_done
if {[$entry getNet] ne "NULL"} { $entry disconnect }
$entry connect $end_net
if {$::eco2_placed} { global_connect }
