# Paths into busy

source flow/setup.tcl
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/6_final.spef }

# Find a register by its RTL name
proc register {pattern} {
  set block [ord::get_db_block]
  set found [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} { error "busy_paths: [llength $found] registers match $pattern" }
  return [$block findInst [lindex $found 0]]
}

set busy_d [sta::db_to_sta_pin [[register {^u_ctrl\.busy\$}] findITerm D]]
set registers [list [register {^u_act_input\.accepting\$}] [register {^u_ctrl\.layer_start\$}]]
foreach bit {0 1 2 3 4} {
  lappend registers [register [format {^u_res\.rows_done\\?\[%d\\?\]\$} $bit]]
  lappend registers [register [format {^u_ctrl\.cfg_out_rows\\?\[%d\\?\]\$} $bit]]
}
set register_clocks [lmap register $registers { sta::db_to_sta_pin [$register findITerm CLK] }]

# Report the worst path of each kind at each corner, with its full report
set report $flow_dir/6_final.busy.rpt
file delete $report
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    foreach {kind from} [list res_tready [get_ports res_tready] registers $register_clocks] {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -from $from -to $busy_d] 0]
      if {$path eq ""} { error "busy_paths: no $check path from $kind to busy at the $corner corner" }
      puts [format "busy_paths: %-5s %-5s %-10s %7.1f ps from %s" $corner $check $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
      report_checks -path_delay $side -corner $corner -from $from -to $busy_d -format full_clock_expanded >> $report
    }
  }
}
puts "busy_paths: wrote $report"
