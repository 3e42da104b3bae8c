# Top-level harness of the delivered block

set platform $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set work $::env(HARNESS_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read the kit's technology and sites, and the block's abstract and slow timing view
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $handoff_dir/dsc_engine.lef
read_liberty $::env(HARNESS_SLOW_LIB)
source $platform/setRC.tcl
read_verilog $work/dsc_harness.v
link_design dsc_harness
set block [ord::get_db_block]
set instance [$block findInst u_block]
set master [$instance getMaster]
set dbu [$block getDbUnitsPerMicron]

# Leave a ring of 25.92 um around the block. It is a whole number of rows, sites and track pitches
# of every layer, so the block's pins stay on the top's tracks.
set margin 25.92
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [format %.3f [expr {$block_width + 2 * $margin}]]
set die_height [format %.3f [expr {$block_height + 2 * $margin}]]
set inset 10.8
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Place the block in the middle, unmirrored
$instance setOrient R0
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM
puts "harness: block $block_width x $block_height um placed at $margin um in a die of $die_width x $die_height um"

# Place each top port on the edge of its block pin, in line with that pin and on its layer
set x_origin [expr {round($margin * $dbu)}]
set y_origin $x_origin
set width [$master getWidth]
set height [$master getHeight]
set edges {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set shapes [lindex [$term getMPins] 0]
  set box [lindex [$shapes getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    set edge west
    set location [list 0 [expr {($y + $y_origin) / double($dbu)}]]
  } elseif {[$box xMax] == $width} {
    set edge east
    set location [list $die_width [expr {($y + $y_origin) / double($dbu)}]]
  } elseif {[$box yMin] == 0} {
    set edge south
    set location [list [expr {($x + $x_origin) / double($dbu)}] 0]
  } elseif {[$box yMax] == $height} {
    set edge north
    set location [list [expr {($x + $x_origin) / double($dbu)}] $die_height]
  } else {
    error "harness: pin [$term getName] lies on no edge of the block"
  }
  place_pin -pin_name [$term getName] -layer $layer -location $location -force_to_die_boundary
  dict incr edges $edge
}
puts "harness: top ports by edge: $edges"

# Join the block's supply pins to the top supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the block's M9 supply straps, to lay the top's M9 straps on them
set straps {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach shapes [$term getMPins] {
    foreach box [$shapes getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9" || [$box getDY] < $height / 2} continue
      lappend straps [list [expr {([$box xMin] + $x_origin) / double($dbu)}] [$term getName] \
        [expr {[$box getDX] / double($dbu)}]]
    }
  }
}
set straps [lsort -real -index 0 $straps]
lassign [lindex $straps 0] first_x first_net strap_width
lassign [lindex $straps 1] second_x second_net
lassign [lindex $straps 2] third_x
set pitch [format %.3f [expr {$third_x - $first_x}]]
set spacing [format %.3f [expr {$second_x - $first_x - $strap_width}]]
puts "harness: [llength $straps] block straps on M9, $first_net first at $first_x um, pitch $pitch um"

# Top grid: an M8 and M9 ring in the margin, and M9 straps over the block's straps that end on it.
# The top's M9 shapes are its supply pins. A strap's offset is that of its centre line.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with [dict get {VDD POWER VSS GROUND} $first_net]
add_pdn_ring -grid top -layers {M8 M9} -widths {2.0 2.0} -spacings {1.0 1.0} -core_offsets {2.0 2.0}
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $spacing -pitch $pitch \
  -offset [expr {$first_x + $strap_width / 2 - $inset}] -extend_to_core_ring
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# The grid stops a halo short of the block, so lay each strap on across it, over the block's own
set m9 [[$block getTech] findLayer M9]
foreach strap $straps {
  lassign $strap x net_name
  set net [$block findNet $net_name]
  set ends {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box xMin] != round($x * $dbu)} continue
      lappend ends [$box yMin] [$box yMax]
    }
  }
  set ends [lsort -integer $ends]
  if {[llength $ends] != 4} {
    error "harness: the top grid has [llength $ends] strap ends at x $x um, expected 4"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $m9 [expr {round($x * $dbu)}] [lindex $ends 1] \
    [expr {round(($x + $strap_width) * $dbu)}] [lindex $ends 2] STRIPE
}
puts "harness: [llength $straps] top straps laid over the block's"
write_def $work/harness_pdn.def

# Check that both supplies reach the block's pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $work/harness.$net.rpt} message]} {
    error "harness: $net does not reach the block: $message"
  }
}
puts "harness: VDD and VSS reach the block"

# Route every port to its pin
global_route -verbose
detailed_route -output_drc $work/harness.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Check that every port's net is routed, unbroken, with no rule broken
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    puts "harness: [$net getName] has no wire"
    incr unrouted
  }
}
set opens [check_wiring]
if {![file exists $work/harness.drc.rpt]} {
  error "harness: the router wrote no DRC report"
}
set channel [open $work/harness.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "harness: $unrouted nets without a wire, $opens wiring faults, $markers router DRC markers"
if {$unrouted || $opens || $markers} {
  error "harness: the ports are not all routed cleanly"
}
puts "harness: layout checks passed"
write_db $work/harness.odb
write_def $work/harness.def

# Extract the top's wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/harness.spef
puts "harness: wrote $work/harness.def and $work/harness.spef"
