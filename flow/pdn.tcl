# Power grid

source flow/setup.tcl
read_db $flow_dir/2_2_scan_swap.odb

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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay each M8 strap, which runs parallel to M6, centred on an M6 strap of its own net, VDD on the
# second M6 pair and VSS on the third, and every fourth pair after them
set m6_centre [expr {0.513 + 0.288 / 2}]
set m8_offset [expr {$m6_centre + 5.4 - 0.8}]
set m8_spacing [expr {5.4 + 0.288 + 0.096 - 1.6}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $m8_spacing -pitch 21.6 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 19.44 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so where their straps overlap the stack through M7 runs their
# whole length. Small cuts 2 um apart keep most M7 tracks free across it, and the wide V6 cuts,
# whose M7 pads would cover it, stay out.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {2.0 0.08} -dont_use_vias M7_M6widePWR1p152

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
