# Floorplan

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

# Size the core for 54% utilization at 1.3:1, counting the taps that its rows will take
set utilization 0.54
set aspect 1.3
set row_height 0.270
set site_width 0.054
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_distance 25
set tap_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
    set core_width [expr {ceil(sqrt($core_area * $aspect) / (4 * $site_width)) * 4 * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
    set rows [expr {round($core_height / $row_height)}]
    set taps_per_row [expr {ceil($core_width / $tap_distance) + 2}]
    set tap_area [expr {$rows * $taps_per_row * [master_area $tap_master]}]
}

# A speed grade keeps the released core, which froze with the outline
if {[info exists ::env(FLOOR_CORE_UM)] && $::env(FLOOR_CORE_UM) ne ""} {
    lassign $::env(FLOOR_CORE_UM) core_width core_height
    puts [format "floorplan: core fixed at %.3f x %.3f um, where the cells at 54%% would need %.0f um2" \
        $core_width $core_height $core_area]
}
puts [format "floorplan: cells %.0f um2 after the scan swap, macros %.0f um2, taps about %.0f um2" \
    $cell_area $macro_area $tap_area]
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

# Leave room between core and die for the pins
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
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

# Halos: 2 um round each macro and 6 um on its pin side
set halo 2.0
set pin_halo 6.0
set sram_height 42.0
set row_sram_width 16.72
set bank_width 8.36
set weight_height 84.0
set pin_side [dict create]

# Macros go on the site grid in x and on the M4 pin tracks in y, rounded into the core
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

# Place one macro and note which side its pins face
proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set ::pin_side [$inst getName] [expr {$orientation eq "MY" ? "east" : "west"}]
}

# Split the core between the west units and the pointwise side by their cell area, with the
# bank arbiter on both sides, so that the banks stand where the two halves meet
set east_cells 0.0
set west_cells 0.0
dict for {unit area} $unit_area {
    if {[string match u_pw* $unit] || [string match u_res* $unit]} {
        set east_cells [expr {$east_cells + $area}]
    } elseif {[string match u_bank_arbiter* $unit]} {
        set east_cells [expr {$east_cells + $area / 2}]
        set west_cells [expr {$west_cells + $area / 2}]
    } else {
        set west_cells [expr {$west_cells + $area}]
    }
}
set west_need [expr {$west_cells / $utilization + ($halo + $row_sram_width + $pin_halo) * $core_height}]
set east_need [expr {$east_cells / $utilization + ($row_sram_width + $pin_halo) * ($weight_height + $halo)}]
set bank_span [expr {2 * $bank_width + 2 * $pin_halo}]
set west_width [expr {($core_width - $bank_span) * $west_need / ($west_need + $east_need)}]
set bank_x [expr {$core_x0 + $west_width + $pin_halo}]
set bank_x [snap $bank_x $site_width up]
puts [format "floorplan: west units %.0f um2, east units %.0f um2, banks at x = %.2f um" \
    $west_cells $east_cells $bank_x]

# Row SRAMs: a column a halo inside the west edge, pins east to the depthwise lanes
set column_height [expr {3 * $sram_height + 2 * 2 * $halo}]
if {$column_height > $core_height} {
    error "floorplan: the row SRAM column ($column_height um) does not fit the core height ($core_height um)"
}
set y [expr {$core_y0 + ($core_height - $column_height) / 2}]
foreach inst $row_srams {
    place_sram $inst [snap [expr {$core_x0 + $halo}] $site_width up] [snap $y $track_pitch up] MY
    set y [expr {$y + $sram_height + 2 * $halo}]
}

# Banks: back to back in two columns on the south edge, pins out to the compactor and the
# pointwise unit. Banks 0 and 1 are read together, as are 2 and 3, so each pair spans both columns.
# The columns stand apart by at least the M4 spacing of wide metal (0.072 um), since the router
# counts each macro's M1 to M4 obstruction as wide metal, and the second column's origin is
# rounded up to the site grid. Closer, the M4 supply bars of one bank break that spacing to the
# other's obstruction all along the column.
set bank_gap 0.072
lassign $banks bank0 bank1 bank2 bank3
set low_y [snap $core_y0 $track_pitch up]
set high_y [snap [expr {$core_y0 + $sram_height + 2 * $halo}] $track_pitch up]
set back_x [snap [expr {$bank_x + $bank_width + $bank_gap}] $site_width up]
place_sram $bank2 $bank_x $low_y R0
place_sram $bank3 $back_x $low_y MY
place_sram $bank0 $bank_x $high_y R0
place_sram $bank1 $back_x $high_y MY

# Parameter SRAM: north edge above the banks, between both units, pins east to control, which
# gathers under the AHB pins at the centre of the north edge
place_sram $param_sram $bank_x [snap [expr {$core_y1 - $sram_height}] $track_pitch down] MY

# Weight SRAM: north-east corner, pins west to the pointwise lanes
set weight_x [snap [expr {$core_x1 - $row_sram_width}] $site_width down]
set weight_y [snap [expr {$core_y1 - $weight_height}] $track_pitch down]
place_sram $weight_sram $weight_x $weight_y R0

# A speed grade keeps the released places of the macros and pins, read from the released
# floorplan's DEF, so that the top sees the same block outline, pins and macros
set places_def [expr {[info exists ::env(FLOOR_PLACES_DEF)] ? $::env(FLOOR_PLACES_DEF) : ""}]
set released_pins {}
if {$places_def ne ""} {
    set channel [open $places_def]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu] || $def_dbu != $dbu} {
        error "floorplan: $places_def is not in $dbu units a micron"
    }
    set orientations {N R0 FN MY S R180 FS MX}
    set moved 0
    foreach inst [concat $row_srams $param_sram $banks $weight_sram] { $inst setPlacementStatus UNPLACED }
    foreach inst [concat $row_srams $param_sram $banks $weight_sram] {
        set name [$inst getName]
        set pattern "\n\\s*- [string map {. \\. [ \\[ ] \\]} $name] \\S+ \\+ (?:FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\) (\\w+) ;"
        if {![regexp $pattern $text -> x y orient]} {
            error "floorplan: $name has no place in $places_def"
        }
        place_sram $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $orientations $orient]
        incr moved
    }
    set pins_text [lindex [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $text] 1]
    foreach {-> name layer x0 y0 x1 y1 status x y orient} [regexp -all -inline -- \
            {- (\S+) \+ NET [^\n]*\n\s*\+ PORT\s*\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\n\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;} \
            $pins_text] {
        if {$orient ne "N"} { error "floorplan: pin $name of $places_def has orientation $orient" }
        lappend released_pins [list $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] \
            $status]
    }
    puts "floorplan: $moved macros and [llength $released_pins] pins take their places from $places_def"
}

# Keep cells out of the halos
foreach inst [concat $row_srams $param_sram $banks $weight_sram] {
    set box [$inst getBBox]
    set left $halo
    set right $halo
    if {[dict get $pin_side [$inst getName]] eq "east"} { set right $pin_halo } else { set left $pin_halo }
    set x0 [expr {max($core_x0, [to_um [$box xMin]] - $left)}]
    set y0 [expr {max($core_y0, [to_um [$box yMin]] - $halo)}]
    set x1 [expr {min($core_x1, [to_um [$box xMax]] + $right)}]
    set y1 [expr {min($core_y1, [to_um [$box yMax]] + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# Check that the macros lie in the core, on the grid, and apart
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set placed [concat $row_srams $param_sram $banks $weight_sram]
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

# Pins by edge: activations west, results east below the weight SRAM, AHB north at the centre,
# test and reset south
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]
set centre [expr {$die_width / 2}]
if {[llength $released_pins]} {
    foreach pin $released_pins {
        lassign $pin name layer x0 y0 x1 y1 status
        set term [$block findBTerm $name]
        if {$term eq "NULL"} { error "floorplan: no port $name for the released pin" }
        set shape [odb::dbBPin_create $term]
        odb::dbBox_create $shape [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
        $shape setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    }
    if {[llength $released_pins] != [llength [$block getBTerms]]} {
        error "floorplan: [llength $released_pins] released pins for [llength [$block getBTerms]] ports"
    }
} else {
    place_pin -pin_name npu_clk -layer M5 -location [list [expr {$centre - 1.2}] $die_height] -force_to_die_boundary
    place_pin -pin_name hclk -layer M5 -location [list [expr {$centre + 1.2}] $die_height] -force_to_die_boundary
    set_io_pin_constraint -pin_names [get_ports {act_*}] -region left:*
    set_io_pin_constraint -pin_names [get_ports {res_*}] -region right:[format "%.2f-%.2f" $core_y0 [expr {$weight_y - $halo}]]
    set ahb_span 50.0
    set ahb_ports [lsearch -all -inline -not -exact [get_ports h*] [get_ports hclk]]
    set_io_pin_constraint -pin_names $ahb_ports \
        -region top:[format "%.2f-%.2f" [expr {$centre - $ahb_span}] [expr {$centre + $ahb_span}]]
    set_io_pin_constraint -pin_names [get_ports {scan_* npu_rst_n}] -region bottom:*
    place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 4
}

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
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Report utilization over the core: cells as after the scan swap, taps and macros
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} { incr taps }
}
set used [expr {$cell_area + $macro_area + $taps * [master_area $tap_master]}]
puts [format "floorplan: %d taps, utilization %.1f%% of %.0f um2" $taps [expr {100 * $used / ($core_width * $core_height)}] \
    [expr {$core_width * $core_height}]]

write_stage 2_1_floorplan
