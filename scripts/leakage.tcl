# Leakage of a final layout at the slow corner

source flow/setup.tcl
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $flow_dir/6_final.spef

# Leakage needs no switching activity, but the power report wants one for the inputs
set_power_activity -input -activity 0.1 -duty 0.5
with_output_to_variable text {report_power -corner slow}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> watts] || ![string is double -strict $watts]} {
  error "leakage: no total leakage in the power report:\n$text"
}
puts [format "leakage: %s at the slow corner, %.3f mW, the SRAMs' Liberty figures included" $flow_dir \
  [expr {1000.0 * $watts}]]
