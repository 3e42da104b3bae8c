# Flat timing of the delivered block at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(BLOCK_CORNER)
set out $::env(BLOCK_OUT)
set tag [dict get {slow SS fast FF} $corner]

# Read one corner's cells and the SRAMs' typical view
foreach flavour {RVT LVT SLVT} {
  foreach library {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $library $flavour $tag]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Link the delivered netlist and its parasitics
read_verilog $::env(BLOCK_NETLIST)
link_design dsc_engine
read_spef $::env(BLOCK_SPEF)

# Leave out the credit for a clock path shared with the reference pin where the caller asks, as
# a top that sees the block through its timing view cannot take it
if {[info exists ::env(BLOCK_CRPR)] && !$::env(BLOCK_CRPR)} {
  set sta_crpr_enabled 0
  puts "block_timing: clock reconvergence pessimism removal off"
}

# Read the delivered constraints alone
puts "block_timing: reading $::env(BLOCK_SDC)"
read_sdc $::env(BLOCK_SDC)
report_worst_slack -max
report_worst_slack -min
puts "block_timing: constraints read"

# Write the constraints as the timer holds them, and its own check of what they leave out
write_sdc -no_timestamp $out.sdc
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -generated_clocks > $out.check_setup.rpt

# Record each port's worst setup and hold slack
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set channel [open $out.txt w]
puts $channel "corner $corner"
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  puts $channel [format "port %s %s setup %s hold %s" $name [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
  incr ports
}

# Record the early and late clock arrival of every register clock pin. SRAM clock pins are not
# registers of the tree and are left out.
set sinks 0
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $channel [format "sink %s %s %.4f %.4f" [get_name $clock] [get_full_name $pin] $early $late]
    incr sinks
  }
}
puts $channel "end ports $ports sinks $sinks"
close $channel
puts "block_timing: $corner, $ports ports and $sinks register clock pins written to $out.txt"
