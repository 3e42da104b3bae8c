# Spare cells for metal-only ECOs of the derivative
#
# Sourced on the placed database once the scan chains are stitched and placement is repaired,
# before the clock tree. About 1% of the placed cells stand in clusters on a square grid over
# the standard-cell area, so that every logic cell has a cluster within 20 um. A cluster holds
# one each of the gates below and a scan flop, all RVT, and a tie-low cell. Every gate input and
# the flop's data, scan data and scan enable hang on the tie; outputs stay open. The flop's clock
# pin is on npu_clk, so that the tree builds it as a sink: a register clock pin tied to a
# constant would be an unclocked register. The spares are on no scan chain, are not dont_touch,
# and stand fixed, so that no later stage moves them; only the ties' nets are kept whole.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} { expr {double($value) / $::dbu} }

set spare_masters {
    inv INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}
set tie_master_name TIELOx1_ASAP7_75t_R
set spare_share 0.01
set reach 20.0
set min_clusters 40
set max_clusters 60
# Room left for legalization, which moves a cluster's cells off its grid point
set reach_margin 3.0

# Logic cells and their centres: every standard cell but the taps
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} { error "spares: $block already holds [$inst getName]" }
    set box [$inst getBBox]
    lappend logic [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set cluster_cells [expr {[llength $spare_masters] / 2 + 1}]
set wanted [expr {round($spare_share * [llength $logic] / $cluster_cells)}]
puts "spares: [llength $logic] logic cells, aiming at $wanted clusters of $cluster_cells cells"

# Rows as boxes in um, where cells may stand
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Nearest point on any row to (x, y), and its distance
proc nearest_row_point {x y} {
    set best {}
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $px $py $distance] }
    }
    return $best
}

# Largest distance from a logic cell to its nearest point
proc spread {points} {
    set worst 0.0
    foreach cell $::logic {
        lassign $cell x y
        set nearest 1e9
        foreach point $points {
            set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} { set worst $nearest }
    }
    return $worst
}

# Grid points: the centres of an n x n grid over the core. A point off the rows moves to the
# nearest row if that lies within half a pitch, and is dropped otherwise, since a macro then
# covers the cell of the grid around it.
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
proc grid_points {n} {
    global core_x0 core_y0 core_x1 core_y1
    set pitch_x [expr {($core_x1 - $core_x0) / $n}]
    set pitch_y [expr {($core_y1 - $core_y0) / $n}]
    set points {}
    for {set i 0} {$i < $n} {incr i} {
        for {set j 0} {$j < $n} {incr j} {
            set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
            set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
            lassign [nearest_row_point $x $y] px py distance
            if {$distance <= min($pitch_x, $pitch_y) / 2} { lappend points [list $px $py] }
        }
    }
    return $points
}

# The grid whose count comes closest to the share, among those that reach every logic cell
set chosen {}
for {set n 5} {$n <= 10} {incr n} {
    set points [grid_points $n]
    set count [llength $points]
    if {$count < $min_clusters || $count > $max_clusters} continue
    set worst [spread $points]
    puts [format "spares: %d x %d grid, %d clusters, farthest logic cell %.1f um" $n $n $count $worst]
    if {$worst > $reach - $reach_margin} continue
    if {$chosen eq "" || abs($count - $wanted) < abs([llength [lindex $chosen 1]] - $wanted)} {
        set chosen [list $n $points]
    }
}
if {$chosen eq ""} { error "spares: no grid of $min_clusters to $max_clusters clusters reaches every logic cell within [expr {$reach - $reach_margin}] um" }
lassign $chosen grid points

# Create the clusters at their points, unplaced on the legal grid
set clock_net [[$block findBTerm npu_clk] getNet]
set tie_master [$db findMaster $tie_master_name]
set created {}
set index 0
foreach point $points {
    lassign $point x y
    set prefix spare_[format %02d $index]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_lo]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master_name} $spare_masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        lappend members $inst
    }
    # The tie's net is kept whole: the layout tool's repair would give each tied input a tie cell
    # of its own. The cells themselves stay free for the tree builder and the repairs.
    $tie_net setDoNotTouch 1
    foreach inst $members {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    lappend created {*}$members
    incr index
}

# Legalize the spares alone: every standing cell is locked around the placer and freed after it
set locked {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $created { $inst setPlacementStatus FIRM }
global_connect
check_placement

# Measure what was built: count, share, spread from the clusters' centres, and supplies
set centres {}
set offsets 0.0
set index 0
foreach point $points {
    set prefix spare_[format %02d $index]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [lrange $created [expr {$index * $cluster_cells}] [expr {($index + 1) * $cluster_cells - 1}]] {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
    set centre [list [expr {$sum_x / $cluster_cells}] [expr {$sum_y / $cluster_cells}]]
    lappend centres $centre
    set offsets [expr {max($offsets, hypot([lindex $centre 0] - [lindex $point 0], [lindex $centre 1] - [lindex $point 1]))}]
    incr index
}
set worst [spread $centres]
set share [expr {100.0 * [llength $created] / ([llength $logic] + [llength $created])}]
puts [format "spares: %d clusters on a %d x %d grid, %d cells (%.2f%% of the placed cells), centres within %.1f um of their points" \
    [llength $centres] $grid $grid [llength $created] $share $offsets]
puts [format "spares: farthest logic cell %.1f um from a cluster (at most %.0f)" $worst $reach]
if {$worst > $reach} { error "spares: a logic cell lies $worst um from the nearest cluster" }

write_stage 3_place
