# Power grid of the derivative: the product's structure, with the strap pitch derived again
#
# The derivative draws the product's power (29.5 mW at the workload, run R24) from 90% of its
# area. In a mesh fed from its top straps, the static drop across the rails and straps between
# two feeds grows with the current density and with the square of the strap pitch. At the
# product's pitches the drop is therefore the product's, scaled by the density, and the pitches
# are tightened by the square root of the excess only where that passes the budget that the
# block keeps for itself: a third of the specification's 3% per rail, the rest being the top's.
# Tighter M5 and M6 straps would take signal tracks from the denser layout.

source flow/setup.tcl
read_db $flow_dir/2_2_scan_swap.odb

set product_drop_pct 0.779
set product_die_um2 28483.488
set block_budget_pct 1.0
set die [[ord::get_db_block] getDieArea]
set die_um2 [expr {[$die dx] * [$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
set expected [expr {$product_drop_pct * $product_die_um2 / $die_um2}]
set scale [expr {$expected > $block_budget_pct ? sqrt($block_budget_pct / $expected) : 1.0}]
# Pitches on the rails' grid of 0.54 um (M5, M6) and the M7 to M9 straps' own steps, rounded down
proc pitch {product step} { expr {max($step, floor($product * $::scale / $step + 1e-9) * $step)} }
set pitch_m56 [pitch 5.4 0.54]
set pitch_m78 [pitch 21.6 0.54]
set pitch_m9 [pitch 19.44 0.54]
puts [format "pdn: die %.0f um2, expected drop %.2f%% at the product's pitches (budget %.1f%%), pitches M5 and M6 %.2f, M7 and M8 %.2f, M9 %.2f um" \
    $die_um2 $expected $block_budget_pct $pitch_m56 $pitch_m78 $pitch_m9]

# Supplies of every cell, tap and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 whose M9 straps are
# the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch_m56 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch_m56 -offset 0.513

# Run M7 straps north to south, so that M6 reaches the M8 and M9 mesh through cross-overs
# only. M8 runs parallel to M6, and a stack through M7 along their overlap would leave M7 shapes
# far wider than the layer's 0.64 um limit across the flow.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pitch_m78 / 2 - 0.544}] -pitch $pitch_m78 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pitch_m78 / 2 - 1.6}] -pitch $pitch_m78 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $pitch_m9 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts, whose default array breaks the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}

# The default cut array between M8 and M9 breaks the V8 spacing, so its pitch is given
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: M5 straps across the macros' M4 supply bars, joined to the M6 straps above
set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128}
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that both supplies reach every pin from the block's supply pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/2_3_pdn.$net.rpt
}

# Count the supply pins left off their net
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$term getMTerm] getName] is not connected"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "pdn: $open_supplies supply pins are not connected"
}
puts "pdn: every supply pin is on VDD or VSS"

write_stage 2_3_pdn
