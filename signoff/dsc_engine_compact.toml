include = "signoff/dsc_engine_compact.limits.toml"
design = "build/compact/design.json"

# Build folders of the derivative's own flow, from a new synthesis of ECO 2's product RTL
[vars]
syn = "build/compact/syn"
flow = "build/compact/flow"

[files]
synth = "$syn/dsc_engine.syn.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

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
sdc = ["constraints/dsc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_engine_shift.sdc"]

# Scan inserted in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by location after the first global placement; the spare flops for metal-only ECOs join no chain"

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
# Each patch is planted in the project, and the derivative's patched copy is made again from it,
# so the bench runs on the derivative's RTL, which is ECO 2's. The first four take back the fix of
# a design review finding. The fifth takes the host's parameter SRAM read data a cycle late,
# which only the SRAM models' ageing of read data shows once the macro clocks are gated. The
# sixth takes back ECO 2 in its patch, so that busy falls at the last result beat again.
[[fault]]
patch = "tests/faults/no_snapshot_interlock.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/faults/no_holdoff.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/faults/beat_after_layer_end.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/faults/layer_while_busy.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/faults/late_param_read.patch"
build = "make compact-src"
fails = "bench"

[[fault]]
patch = "tests/faults/busy_ends_at_last_result.patch"
build = "make compact-src"
fails = "bench"

# Workload power: the locked limits hold the product's goal of 36 mW
