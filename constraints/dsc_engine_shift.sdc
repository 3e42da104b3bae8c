# Scan shift mode constraints (ps, fF)

set npu_period 10000
set hclk_period 10000

# Clocks
create_clock -name npu_clk -period $npu_period [get_ports npu_clk]
set_clock_uncertainty -setup 28 [get_clocks npu_clk]
set_clock_uncertainty -hold 8 [get_clocks npu_clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Shift holds scan_en high, so every register loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# scan_mode holds the reset synchronizer out of reset for the whole test
set_case_analysis 1 [get_ports scan_mode]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set npu_outside [at_mean_arrival npu_clk]
set hclk_outside [at_mean_arrival hclk]

# Every port at 40% of the period of the clock it serves
set npu_budget [expr {0.4 * $npu_period}]
set hclk_budget [expr {0.4 * $hclk_period}]

# npu_clk: streams and test ports
set npu_inputs [get_ports {act_tdata[*] act_tvalid act_tlast res_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode npu_rst_n}]
set_input_delay {*}$npu_outside -max $npu_budget $npu_inputs
set_input_delay {*}$npu_outside -min 0 $npu_inputs
set npu_outputs [get_ports {act_tready res_tdata[*] res_tvalid res_tlast scan_out[*]}]
set_output_delay {*}$npu_outside -max $npu_budget $npu_outputs
set_output_delay {*}$npu_outside -min 0 $npu_outputs

# hclk: AHB-Lite slave and the head of scan chain 7
set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[7]}]
set_input_delay {*}$hclk_outside -max $hclk_budget $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set hclk_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$hclk_outside -max $hclk_budget $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# A speed grade's constraints give the functional npu_clk period before this file
set crossing_bound [expr {[info exists ::npu_clk_period_ps] ? $::npu_clk_period_ps : 943}]

# The tester drives npu_clk and hclk from their own pins and the two trees are not balanced
# against each other. Chain 7 crosses from hclk to npu_clk through a lockup latch, which holds the
# data through the low phase of hclk, so only setup is bounded, to the functional crossing bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks npu_clk]

# Hold between the two clocks is covered by the lockup latch, not by the trees' skew
set_false_path -hold -from [get_clocks hclk] -to [get_clocks npu_clk]

# Functional crossings from npu_clk to hclk keep the same bound in this mode
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks npu_clk] -to [get_clocks hclk]

# Hold between the two clocks is not checked, as in functional mode
set_false_path -hold -from [get_clocks npu_clk] -to [get_clocks hclk]
