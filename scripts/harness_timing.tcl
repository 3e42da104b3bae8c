# Timing of the top-level harness at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(HARNESS_CORNER)
set out $::env(HARNESS_OUT)
set tag [dict get {slow SS fast FF} $corner]

# Read the block's timing view of this corner, and the port driver's library
read_liberty $::env(HARNESS_LIB)
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

# Time the routed harness on its extracted wires
read_db $::env(HARNESS_DB)
read_spef $::env(HARNESS_SPEF)
puts "harness_timing: reading $::env(HARNESS_SDC)"
read_sdc $::env(HARNESS_SDC)
report_worst_slack -max
report_worst_slack -min
puts "harness_timing: constraints read"

# Record each top port's worst setup and hold slack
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
puts $channel "end ports $ports sinks 0"
close $channel
puts "harness_timing: $corner, $ports ports written to $out.txt"
