# ECO 2 on a synthesized netlist

source flow/setup.tcl
read_verilog $::env(ECO_START_NETLIST)
link_design dsc_engine

set db [ord::get_db]
set block [ord::get_db_block]

# Make the layout's edit, without places
set eco2_placed 0
source flow/eco2_edit.tcl
puts "eco2: [llength $added] cells added, [llength $removed] removed in the netlist"
write_verilog $::env(ECO_NETLIST)
