# dsc_engine at the 1.2 GHz speed grade: npu_clk 833 ps, every other limit as for the 1.06 GHz block
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.0
fakeram_256x128 = 2.5

# Crossings are bounded by one npu_clk period of this grade
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = ["npu_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["npu_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# The neighbours' delays on the two streams stay as at 1.06 GHz, since their port paths do not
# shrink with the period
[[timing.port]]
name = ["act_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_dense_row_cycles"
max = 2100

[[goal]]
figure = "bench_sparse_row_cycles"
max = 1100

# Same outline as the 1.06 GHz block: die 191.808 x 148.500 um, 1.3:1
[[goal]]
figure = "die_area_um2"
max = 28484
