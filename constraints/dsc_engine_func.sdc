# Functional mode constraints (ps, fF)

# A speed grade's constraints give the functional npu_clk period before this file
set npu_period [expr {[info exists ::npu_clk_period_ps] ? $::npu_clk_period_ps : 943}]
set hclk_period 2500

# Clocks
create_clock -name npu_clk -period $npu_period [get_ports npu_clk]
set_clock_uncertainty -setup 28 [get_clocks npu_clk]
set_clock_uncertainty -hold 8 [get_clocks npu_clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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

# npu_clk: activation stream
set act_inputs [get_ports {act_tdata[*] act_tvalid act_tlast}]
set_input_delay {*}$npu_outside -max 400 $act_inputs
set_input_delay {*}$npu_outside -min 0 $act_inputs
set_output_delay {*}$npu_outside -max 400 [get_ports act_tready]
set_output_delay {*}$npu_outside -min 0 [get_ports act_tready]

# npu_clk: result stream
set res_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$npu_outside -max 450 $res_outputs
set_output_delay {*}$npu_outside -min 0 $res_outputs
set_input_delay {*}$npu_outside -max 450 [get_ports res_tready]
set_input_delay {*}$npu_outside -min 0 [get_ports res_tready]

# hclk: AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$hclk_outside -max 1100 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Test ports, at 40% of the period of the clock they serve
set npu_scan [expr {0.4 * $npu_period}]
set hclk_scan [expr {0.4 * $hclk_period}]
set npu_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_mode}]
set_input_delay {*}$npu_outside -max $npu_scan $npu_scan_inputs
set_input_delay {*}$npu_outside -min 0 $npu_scan_inputs
set_input_delay {*}$hclk_outside -max $hclk_scan [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$npu_outside -max $npu_scan [get_ports {scan_out[*]}]
set_output_delay {*}$npu_outside -min 0 [get_ports {scan_out[*]}]

# scan_en is timed to npu_clk, the tighter of its two budgets. Its paths to the hclk registers
# fall under the crossing bound below.
set_input_delay {*}$npu_outside -max $npu_scan [get_ports scan_en]
set_input_delay {*}$npu_outside -min 0 [get_ports scan_en]

# npu_clk and hclk are asynchronous. Every crossing goes through a two-flop synchronizer, carries
# data that stays stable until a synchronized handshake reads it, or is the lockup latch of scan
# chain 7. One npu_clk period bounds each crossing, so held data settles before it is sampled.
set_max_delay $npu_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks npu_clk]

# Hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks npu_clk]

# Acknowledge, read data and the npu reset state cross back under the same bound
set_max_delay $npu_period -ignore_clock_latency -from [get_clocks npu_clk] -to [get_clocks hclk]

# Hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks npu_clk] -to [get_clocks hclk]

# npu_rst_n has no clock of its own. A zero delay on npu_clk makes it a timed input, and the bound
# below then counts from the pin.
set_input_delay {*}$npu_outside 0 [get_ports npu_rst_n]

# npu_rst_n clears the reset synchronizer asynchronously, and its release is resampled by two
# flops, so only its arrival is bounded, to one npu_clk period.
set_max_delay $npu_period -ignore_clock_latency -from [get_ports npu_rst_n]

# The asynchronous reset input has no hold relation to either clock
set_false_path -hold -from [get_ports npu_rst_n]
