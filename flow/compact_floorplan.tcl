# Floorplan of the derivative: the product's function in a square slot
#
# The core is fixed by the slot, not by a utilization: the largest square of whole site pairs and
# double rows that leaves the product's pin margin inside the slot's side and area. The macros
# keep the product's arrangement, found by query: row SRAMs on the west edge, banks in two
# columns back to back on the south edge, the parameter SRAM above them on the north edge and the
# weight SRAM in the north-east corner. The banks' place comes from the fill of the free rows on
# either side of them. Macros that meet a core edge stand flush with it, since a halo there
# blocks rows that no wire needs. Pins keep the product's sides, layers and order along each edge.

source flow/setup.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design dsc_engine
read_sdc $::env(FLOW_SDC)
check_constraints $flow_dir/2_1_floorplan.constraints.rpt

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]} }

# The slot, from the specification's locked limits: die width, height and area at most
set slot [dict create]
set channel [open $::env(COMPACT_LIMITS)]
set limits_text [read $channel]
close $channel
foreach {-> figure bound} [regexp -all -inline {\[\[goal\]\]\s*figure\s*=\s*"(die_\w+)"\s*max\s*=\s*([0-9.]+)} $limits_text] {
    dict set slot $figure $bound
}
foreach figure {die_width_um die_height_um die_area_um2} {
    if {![dict exists $slot $figure]} { error "floorplan: $::env(COMPACT_LIMITS) gives no bound on $figure" }
}
puts [format "floorplan: slot at most %.2f x %.2f um and %.0f um2" [dict get $slot die_width_um] \
    [dict get $slot die_height_um] [dict get $slot die_area_um2]]

# Count the cell area as after the scan swap, since every DFFHQN becomes the SDFH of its size
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# Core: whole site pairs across and double rows up, rounded down, inside the slot less the margin
set margin 2.16
set site_width 0.054
set row_height 0.270
set pair [expr {4 * $site_width}]
set double_row [expr {2 * $row_height}]
set side [expr {min([dict get $slot die_width_um], [dict get $slot die_height_um], \
    sqrt([dict get $slot die_area_um2])) - 2 * $margin}]
set pairs [expr {int(floor($side / $pair + 1e-9))}]
set double_rows [expr {int(floor($side / $double_row + 1e-9))}]
set core_width [expr {$pairs * $pair}]
set core_height [expr {$double_rows * $double_row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
foreach {figure value} [list die_width_um $die_width die_height_um $die_height die_area_um2 \
        [expr {$die_width * $die_height}]] {
    if {$value > [dict get $slot $figure] + 1e-9} {
        error [format "floorplan: %s %.3f exceeds the slot's %.3f" $figure $value [dict get $slot $figure]]
    }
}
puts [format "floorplan: core %.3f x %.3f um (%d site pairs, %d double rows), die %.3f x %.3f um = %.1f um2" \
    $core_width $core_height $pairs $double_rows $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "floorplan: cells %.0f um2 after the scan swap, macros %.0f um2" $cell_area $macro_area]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master and instance path
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set row_srams [find_macros fakeram_256x64 u_act_input.*]
set param_sram [find_macros fakeram_256x64 u_ctrl.*]
set banks [find_macros fakeram7_256x32 u_bank_arbiter.*]
set weight_sram [find_macros fakeram_256x128 u_pw.*]
foreach {group count} [list row_srams 3 param_sram 1 banks 4 weight_sram 1] {
    if {[llength [set $group]] != $count} {
        error "floorplan: expected $count macros for $group, found [llength [set $group]]"
    }
}
set placed [concat $row_srams $param_sram $banks $weight_sram]

# Sizes from the macros' own outlines
proc macro_size {inst} {
    set master [$inst getMaster]
    list [to_um [$master getWidth]] [to_um [$master getHeight]]
}
lassign [macro_size [lindex $row_srams 0]] row_sram_width sram_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size $param_sram] param_width param_height
lassign [macro_size $weight_sram] weight_width weight_height

# Halos: 2 um round each macro and 6 um on its pin side, as in the product: the pin side takes the
# hold buffers of about 140 macro inputs on a 42 um edge and the access to their M4 pins. No halo
# is kept on a side that meets the core's edge.
set halo 2.0
set pin_halo 6.0
set track_pitch 0.048
proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    return [expr {$steps * $pitch}]
}

# The plan's places, as boxes in um: name, x0, y0, x1, y1, pin side. Macro pins are all on one
# vertical edge; MY faces them east and R0 west.
set bank_gap 0.072
proc plan_boxes {bank_x} {
    global core_x0 core_y0 core_x1 core_y1 site_width track_pitch halo bank_gap
    global row_sram_width sram_height bank_width bank_height param_width param_height weight_width weight_height
    set boxes {}
    # Row SRAMs: a column flush with the west and south core edges, pins east to the depthwise lanes
    set y [snap $core_y0 $track_pitch up]
    foreach index {0 1 2} {
        lappend boxes [list row$index $core_x0 $y [expr {$core_x0 + $row_sram_width}] [expr {$y + $sram_height}] east]
        set y [snap [expr {$y + $sram_height + 2 * $halo}] $track_pitch up]
    }
    # Banks: two columns back to back on the south edge; 2 and 0 face west to the compactor, 3 and
    # 1 east to the pointwise unit. The columns stand the M4 spacing of wide metal apart.
    set back_x [snap [expr {$bank_x + $bank_width + $bank_gap}] $site_width up]
    set low_y [snap $core_y0 $track_pitch up]
    set high_y [snap [expr {$core_y0 + $bank_height + 2 * $halo}] $track_pitch up]
    lappend boxes [list bank2 $bank_x $low_y [expr {$bank_x + $bank_width}] [expr {$low_y + $bank_height}] west]
    lappend boxes [list bank3 $back_x $low_y [expr {$back_x + $bank_width}] [expr {$low_y + $bank_height}] east]
    lappend boxes [list bank0 $bank_x $high_y [expr {$bank_x + $bank_width}] [expr {$high_y + $bank_height}] west]
    lappend boxes [list bank1 $back_x $high_y [expr {$back_x + $bank_width}] [expr {$high_y + $bank_height}] east]
    # Parameter SRAM: flush with the north edge above the banks, pins east to control
    set param_y [snap [expr {$core_y1 - $param_height}] $track_pitch down]
    lappend boxes [list param $bank_x $param_y [expr {$bank_x + $param_width}] [expr {$param_y + $param_height}] east]
    # Weight SRAM: flush with the north-east corner, pins west to the pointwise lanes
    set weight_x [snap [expr {$core_x1 - $weight_width}] $site_width down]
    set weight_y [snap [expr {$core_y1 - $weight_height}] $track_pitch down]
    lappend boxes [list weight $weight_x $weight_y [expr {$weight_x + $weight_width}] [expr {$weight_y + $weight_height}] west]
    return $boxes
}

# A macro's blocked box: its halo, the pin halo on its pin side, clipped to the core
proc blocked_box {box} {
    global core_x0 core_y0 core_x1 core_y1 halo pin_halo
    lassign $box name x0 y0 x1 y1 pins
    set left [expr {$pins eq "west" ? $pin_halo : $halo}]
    set right [expr {$pins eq "east" ? $pin_halo : $halo}]
    list [expr {max($core_x0, $x0 - $left)}] [expr {max($core_y0, $y0 - $halo)}] \
        [expr {min($core_x1, $x1 + $right)}] [expr {min($core_y1, $y1 + $halo)}]
}

# Area of the union of boxes inside a window, by cutting the window at every box edge
proc union_area {boxes window} {
    lassign $window wx0 wy0 wx1 wy1
    set xs [list $wx0 $wx1]
    set ys [list $wy0 $wy1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach x [list $x0 $x1] { if {$x > $wx0 && $x < $wx1} { lappend xs $x } }
        foreach y [list $y0 $y1] { if {$y > $wy0 && $y < $wy1} { lappend ys $y } }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            set cx [expr {($xa + $xb) / 2}]
            set cy [expr {($ya + $yb) / 2}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Cells of each side of the banks. The pointwise side holds the pointwise unit, the result
# buffer, and control and the AHB slave, which gather east of the parameter SRAM's pins under the
# AHB pins; the bank arbiter's muxes stand at the banks' pins on both sides.
set east_cells 0.0
set west_cells 0.0
dict for {unit area} $unit_area {
    if {[string match u_pw* $unit] || [string match u_res* $unit] || [string match u_ctrl* $unit] ||
        [string match u_ahb* $unit]} {
        set east_cells [expr {$east_cells + $area}]
    } elseif {[string match u_bank_arbiter* $unit]} {
        set east_cells [expr {$east_cells + $area / 2}]
        set west_cells [expr {$west_cells + $area / 2}]
    } else {
        set west_cells [expr {$west_cells + $area}]
    }
}

# Fill of the free area on each side of the line between the bank columns, for the banks at x
proc side_fills {bank_x} {
    global core_x0 core_y0 core_x1 core_y1 west_cells east_cells
    set boxes [plan_boxes $bank_x]
    set blocked [lmap box $boxes { blocked_box $box }]
    set line [expr {([lindex [lsearch -index 0 -inline $boxes bank2] 3] + \
        [lindex [lsearch -index 0 -inline $boxes bank3] 1]) / 2}]
    set west_window [list $core_x0 $core_y0 $line $core_y1]
    set east_window [list $line $core_y0 $core_x1 $core_y1]
    set west_free [expr {($line - $core_x0) * ($core_y1 - $core_y0) - [union_area $blocked $west_window]}]
    set east_free [expr {($core_x1 - $line) * ($core_y1 - $core_y0) - [union_area $blocked $east_window]}]
    list [expr {$west_cells / $west_free}] [expr {$east_cells / $east_free}] $west_free $east_free $line
}

# The banks' place: the site on the grid, between the row SRAMs' keep-out and the weight SRAM's,
# where the two sides' fills come closest
set best {}
set low [snap [expr {$core_x0 + $row_sram_width + $pin_halo + $pin_halo}] $site_width up]
set high [expr {$core_x1 - $weight_width - 2 * $pin_halo - 2 * $bank_width - $bank_gap}]
for {set x $low} {$x <= $high} {set x [expr {$x + $site_width}]} {
    lassign [side_fills $x] west_fill east_fill
    set gap [expr {abs($west_fill - $east_fill)}]
    if {$best eq "" || $gap < [lindex $best 1] - 1e-12} { set best [list $x $gap] }
}
set bank_x [snap [lindex $best 0] $site_width down]
lassign [side_fills $bank_x] west_fill east_fill west_free east_free line
puts [format "floorplan: west units %.0f um2, east units %.0f um2, banks at x = %.3f um" \
    $west_cells $east_cells $bank_x]
puts [format "floorplan: planned fill of the free area %.1f%% west (%.0f um2) and %.1f%% east (%.0f um2) of x = %.3f um" \
    [expr {100 * $west_fill}] $west_free [expr {100 * $east_fill}] $east_free $line]

# Place the macros at the planned boxes, fixed, and note the side their pins face
set pin_side [dict create]
set by_plan [dict create row0 [lindex $row_srams 0] row1 [lindex $row_srams 1] row2 [lindex $row_srams 2] \
    bank0 [lindex $banks 0] bank1 [lindex $banks 1] bank2 [lindex $banks 2] bank3 [lindex $banks 3] \
    param $param_sram weight $weight_sram]
foreach box [plan_boxes $bank_x] {
    lassign $box name x0 y0 x1 y1 pins
    set inst [dict get $by_plan $name]
    place_macro -macro_name [$inst getName] -location [list $x0 $y0] -orientation [expr {$pins eq "east" ? "MY" : "R0"}] -exact
    $inst setPlacementStatus FIRM
    dict set pin_side [$inst getName] $pins
    create_blockage -region [blocked_box $box] -inst [$inst getName]
}

# Check that the macros lie in the core, on the grid, apart, and face their pins away from the
# core edge that they meet
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
foreach inst $placed {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [expr {round($core_x0 * $dbu)}] || [$box yMin] < [expr {round($core_y0 * $dbu)}] ||
        [$box xMax] > [expr {round($core_x1 * $dbu)}] || [$box yMax] > [expr {round($core_y1 * $dbu)}]} {
        error "floorplan: $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: $name is off the manufacturing grid"
    }
    set faces [dict get $pin_side $name]
    if {($faces eq "west" && [$box xMin] == round($core_x0 * $dbu)) ||
        ($faces eq "east" && [$box xMax] == round($core_x1 * $dbu))} {
        error "floorplan: $name faces its pins to the core's edge"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
            [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            error "floorplan: $name overlaps [$other getName]"
        }
    }
}
puts "floorplan: [llength $placed] macros placed in the core, on the grid, apart"

# Pins: the product's, edge by edge, in the same order and at the same spacing. West and east
# pins keep their distance from the north edge, below which both the activation pins' logic and
# the weight SRAM stand. North pins keep their offset from the centre, so that the AHB pins stay
# within 50 um of it and the clocks at it. The south edge is narrower than the product's pins
# span, so its pins move in groups (pins less than a micron apart), and each group keeps its
# distance from the nearest of the west corner, the centre and the east corner; within a group
# the pins keep the product's pitch. Each move is a whole number of the pin layer's track pitches.
set channel [open $::env(COMPACT_PINS)]
set pin_lines [split [string trim [read $channel]] "\n"]
close $channel
set pins {}
foreach pin_line $pin_lines {
    if {[string match "#*" $pin_line]} continue
    if {[regexp {^units (\d+)$} $pin_line -> pin_dbu]} continue
    if {[regexp {^die (\d+) (\d+)$} $pin_line -> old_width old_height]} continue
    lappend pins [split $pin_line "\t"]
}
if {![info exists pin_dbu] || $pin_dbu != $dbu || ![info exists old_width]} {
    error "floorplan: $::env(COMPACT_PINS) gives no units of $dbu a micron or no die"
}
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "floorplan: [llength $pins] pins in $::env(COMPACT_PINS) for [llength [$block getBTerms]] ports"
}
# Track pitch and offset of each pin layer across its pins
set tracks [dict create M5 {48 12} M6 {64 16}]
set new_width [expr {round($die_width * $dbu)}]
set new_height [expr {round($die_height * $dbu)}]

# South groups: each pin's move, by its group's anchor
set south_shift [dict create]
set group {}
set last {}
proc close_group {} {
    global group south_shift old_width new_width tracks
    if {![llength $group]} return
    set first [lindex $group 0 1]
    set pitch [lindex [dict get $tracks M5] 0]
    set anchors [list 0 0 [expr {$old_width / 2.0}] [expr {$new_width / 2.0}] $old_width $new_width]
    set best {}
    foreach {old new} $anchors {
        if {$best eq "" || abs($first - $old) < abs($first - [lindex $best 0])} { set best [list $old $new] }
    }
    set shift [expr {round(([lindex $best 1] - [lindex $best 0]) / double($pitch)) * $pitch}]
    foreach member $group { dict set south_shift [lindex $member 0] $shift }
    set group {}
}
foreach pin $pins {
    lassign $pin edge name layer x0 y0 x1 y1
    if {$edge ne "south"} continue
    set centre [expr {($x0 + $x1) / 2}]
    if {$last ne "" && $centre - $last >= $dbu} { close_group }
    lappend group [list $name $centre]
    set last $centre
}
close_group

set placed_pins 0
foreach pin $pins {
    lassign $pin edge name layer x0 y0 x1 y1
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "floorplan: no port $name" }
    set pitch [lindex [dict get $tracks $layer] 0]
    switch $edge {
        west - east {
            set shift [expr {round(double($new_height - $old_height) / $pitch) * $pitch}]
            set y0 [expr {$y0 + $shift}]
            set y1 [expr {$y1 + $shift}]
            if {$edge eq "east"} {
                set x0 [expr {$x0 + $new_width - $old_width}]
                set x1 [expr {$x1 + $new_width - $old_width}]
            }
        }
        north {
            set shift [expr {round(($new_width - $old_width) / 2.0 / $pitch) * $pitch}]
            set x0 [expr {$x0 + $shift}]
            set x1 [expr {$x1 + $shift}]
            set y0 [expr {$y0 + $new_height - $old_height}]
            set y1 [expr {$y1 + $new_height - $old_height}]
        }
        south {
            set shift [dict get $south_shift $name]
            set x0 [expr {$x0 + $shift}]
            set x1 [expr {$x1 + $shift}]
        }
        default { error "floorplan: pin $name on edge $edge" }
    }
    if {$x0 < 0 || $x1 > $new_width || $y0 < 0 || $y1 > $new_height} {
        error "floorplan: pin $name leaves the die"
    }
    set shape [odb::dbBPin_create $term]
    odb::dbBox_create $shape [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $shape setPlacementStatus FIRM
    incr placed_pins
}
puts "floorplan: $placed_pins pins on the product's edges, in its order"

# Signals and clocks route on M2 to M7 above the cells' own M1, and M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M2-M7

# Cut the rows a halo away from the macros, and a pin halo away on their pin side
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $placed {
    set box [$inst getBBox]
    set east [expr {[dict get $pin_side [$inst getName]] eq "east"}]
    set trim [expr {round(($pin_halo - $halo) * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] - $halo * $dbu || [$row_box yMin] >= [$box yMax] + $halo * $dbu} continue
        set site [$row getSite]
        set site_width_dbu [$site getWidth]
        set trim_sites [expr {int(ceil(double($trim) / $site_width_dbu))}]
        set faces_east [expr {$east && abs([$row_box xMin] - ([$box xMax] + $halo * $dbu)) < $site_width_dbu}]
        set faces_west [expr {!$east && abs([$row_box xMax] - ([$box xMin] - $halo * $dbu)) < $site_width_dbu}]
        if {!$faces_east && !$faces_west} continue
        lassign [$row getOrigin] x y
        if {$faces_east} {
            set x [expr {$x + $trim_sites * $site_width_dbu}]
        }
        set count [expr {[$row getSiteCount] - $trim_sites}]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        if {$count > 0} {
            odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
        }
    }
}

# Taps every 25 um
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Report utilization over the core (cells as after the scan swap, taps and macros) and the free
# rows on either side of the banks
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} { incr taps }
}
set used [expr {$cell_area + $macro_area + $taps * [master_area $tap_master]}]
set west_rows 0.0
set east_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [to_um [$box xMin]]
    set x1 [to_um [$box xMax]]
    set height [to_um [expr {[$box yMax] - [$box yMin]}]]
    set west_rows [expr {$west_rows + max(0.0, min($x1, $line) - $x0) * $height}]
    set east_rows [expr {$east_rows + max(0.0, $x1 - max($x0, $line)) * $height}]
}
puts [format "floorplan: %d taps, utilization %.1f%% of %.0f um2" $taps [expr {100 * $used / ($core_width * $core_height)}] \
    [expr {$core_width * $core_height}]]
puts [format "floorplan: free rows %.0f um2 west and %.0f um2 east of x = %.3f um" $west_rows $east_rows $line]

write_stage 2_1_floorplan
