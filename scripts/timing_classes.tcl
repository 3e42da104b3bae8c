# Worst setup paths by class

source flow/setup.tcl
set stage $::env(CLASS_STAGE)
read_db $flow_dir/$stage.odb

# Time the clocks as built once the tree exists, on extracted wires where the stage has them
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
read_sdc $::env(FLOW_SDC)
if {[file exists $flow_dir/$stage.spef]} {
  read_spef -corner slow $flow_dir/$stage.spef
  set wires "extracted wires"
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Path classes of the speed grade's timing plan: a name, then a script that lists the path options
set classes {
  "scan_en"                     {list -from [get_ports scan_en]}
  "SRAM clock gate enables"     {list -to [get_pins {*.u_clock_gate.u_icg/ENA}]}
  "act_* inputs"                {list -from [get_ports {act_tdata[*] act_tvalid act_tlast}]}
  "act_tready output"           {list -to [get_ports act_tready]}
  "res_* outputs"               {list -to [get_ports {res_tdata[*] res_tvalid res_tlast}]}
  "res_tready input"            {list -from [get_ports res_tready]}
  "npu_rst_n"                   {list -from [get_ports npu_rst_n]}
  "AHB inputs"                  {list -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]}
  "AHB outputs"                 {list -to [get_ports {hreadyout hresp hrdata[*]}]}
  "every clock gate enable"     {list -to [get_pins {*u_icg*/ENA}]}
  "pointwise product stage"     {list -to [get_pins {u_pw.product*/D}]}
  "pointwise accumulate"        {list -to [get_pins {u_pw.gen_column*held*/D}]}
  "SRAM read data"              {list -from [get_cells {*.u_macro}]}
  "SRAM inputs"                 {list -to [get_cells {*.u_macro}]}
  "every path"                  {list}
}

# Report the worst path of each class at the slow corner, and its full report below the table
set report [open $flow_dir/$stage.classes.rpt w]
puts $report [format "# Worst setup path of each class at the slow corner, %s, %s" $stage $wires]
puts $report [format "%-28s %9s  %-40s %s" class "slack ps" startpoint endpoint]
set details {}
foreach {name options} $classes {
  set options [eval $options]
  # A class whose pins or ports this netlist lacks, such as the SRAM clock gates before ECO 1,
  # is listed as absent
  if {[llength $options] == 2 && ![llength [lindex $options 1]]} {
    set line [format "%-28s %9s  %s" $name "-" "not in this netlist"]
    puts $report $line
    puts "timing_classes: $line"
    continue
  }
  with_output_to_variable text [list report_checks {*}$options -path_delay max -corner slow -group_path_count 1 -sort_by_slack \
    -fields {fanout slew} -digits 1]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> finish] ||
      ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "timing_classes: no path in class $name:\n$text"
  }
  set line [format "%-28s %9.1f  %-40s %s" $name $slack $start $finish]
  puts $report $line
  puts "timing_classes: $line"
  lappend details "== $name" $text
}
puts $report ""
puts $report [join $details "\n"]
close $report
puts "timing_classes: wrote $flow_dir/$stage.classes.rpt"
