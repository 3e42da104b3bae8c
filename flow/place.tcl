# Global placement

source flow/setup.tcl
read_db $flow_dir/2_3_pdn.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell share of the rows that the halo blockages leave free
set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set length [$box dx]
    foreach blocked $boxes {
        set overlap_x [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
        set overlap_y [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set length [expr {$length - $overlap_x}]
        }
    }
    set free_area [expr {$free_area + double($length) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set fill [expr {$cell_area / $free_area}]

# Aim a tenth above the mean fill, which spreads the cells evenly and leaves room for the buffers
# and sizing of repair and the clock tree
set density [expr {min(0.85, round(100 * ($fill + 0.10)) / 100.0)}]
puts [format "place: cells %.0f um2 in %.0f um2 of free rows (%.1f%%), density %.2f" \
    $cell_area $free_area [expr {100 * $fill}] $density]

global_placement -timing_driven -density $density

estimate_parasitics -placement
puts [format "place: slow corner worst slack %.1f ps, total negative slack %.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]

write_stage 3_1_global_place
