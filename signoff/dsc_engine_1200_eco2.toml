include = "signoff/dsc_engine_1200_eco2.limits.toml"
design = "build/grade1200_eco2/design.json"

# Build folders: the grade's layout is the start, the ECO's own folders hold the rest
[vars]
syn = "build/grade1200_eco2/syn"
flow = "build/grade1200_eco2/flow"
release = "build/grade1200/flow"

[files]
# The start's synthesized netlist with the ECO's edit, which the final netlist keeps
synth = "$syn/dsc_engine.syn.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# The grade's layout, which the ECO edits in place
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_ctrl._0681_"]
reason = "the inverter of layer_done into busy's next state is taken out, and the new gate that joins layer_done with the register terms stands in its place, so that res_tready meets no more gates on its way to busy"

# Macro models for simulation
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dsc_engine_1200.sdc", "constraints/dsc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_engine_1200.sdc", "constraints/dsc_engine_shift.sdc"]

# Scan inserted in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by location after the first global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch in scan chain 7 between the hclk flops and the npu_clk flops, open while hclk is low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave needs only htrans[1] to tell a transfer from IDLE or BUSY; the port keeps the bus's full width"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.host_req", "u_ctrl.host_ack", "u_reset_sync.rst_out"]
reason = "the four-phase handshake's request and acknowledge, and the npu reset state seen on the hclk side, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.host_offset", "u_ahb.host_region", "u_ahb.host_wdata", "u_ahb.host_write"]
reason = "request registers, loaded before req rises and held until the acknowledge is seen; the npu side reads them only after its synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.host_error", "u_ctrl.host_rdata"]
reason = "response registers, loaded before ack rises and held while it is high; the hclk side takes them only after its synchronized ack"

[[crossing]]
scheme = "reset"
from = ["npu_rst_n"]
to = ["u_reset_sync.release_chain"]
modes = ["func"]
reason = "npu_rst_n asserts the synchronizer's two asynchronous-clear flops at once and is released through them"

# Faults
# Each patch is planted in the project, and the patched copy is made again from it, so the bench
# runs on the ECO's RTL at the grade's clock. The first four take back the fix of a design review
# finding. The fifth takes the host's parameter SRAM read data a cycle late, which only the SRAM
# models' ageing of read data shows once the macro clocks are gated. The sixth takes back ECO 2 in
# its patch, so that busy falls at the last result beat again.
[[fault]]
patch = "tests/faults/no_snapshot_interlock.patch"
build = "make grade-eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/no_holdoff.patch"
build = "make grade-eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/beat_after_layer_end.patch"
build = "make grade-eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/layer_while_busy.patch"
build = "make grade-eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/late_param_read.patch"
build = "make grade-eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/busy_ends_at_last_result.patch"
build = "make grade-eco2-src"
fails = "bench"

# Workload power of the grade: ECO 1's goal of 36 mW scaled by the clock, 36 x 943 / 833
[[goal]]
figure = "power_mw"
max = 40.7
