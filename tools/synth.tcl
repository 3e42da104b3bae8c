# Synthesis of dsc_engine

set platform $::env(PLATFORM_DIR)
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out_dir

# Read the slow corner of each threshold flavour, the SRAM views last
set families {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
              SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach flavour $::env(SYNTH_VT) {
    foreach family $families {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $flavour]
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Give the wire estimate the layers and cell outlines
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar the cells that the layout must not receive from synthesis. Flops map to DFFHQN only, which
# has a scan twin (SDFH) for the swap after the floorplan; scan cells, clock gates and latches
# come from the RTL's own instances or from the scan scripts.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the flat netlist's cells under their unit's instance path
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, also those whose enable is constant
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/$top.syn.v
write_register_record -flat $out_dir/$top.registers.tsv
report_results > $out_dir/$top.results.rpt
report_cell_usage -flat > $out_dir/$top.cells.rpt
report_estimate -path_count 4 > $out_dir/$top.estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/$top.timing.rpt
report_check_types > $out_dir/$top.checks.rpt
report_self_check > $out_dir/$top.self_check.rpt
