include = "signoff/baranof_ltm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/synth.v"
def = "build/flow/7_1_fill.def"
gds = "build/flow/7_2_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros of the kit, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Resets, each into a two-flop synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta"]
reason = "the core reset pin is asserted asynchronously; no mode bypasses the synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regs.u_bridge.u_reset.u_sync.meta"]
reason = "the register-port reset pin is asserted asynchronously; no mode bypasses the synchronizer"

# Register port handshake, reg_clk to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.bridge_req"]
to = ["u_regs.u_target.u_req_sync.meta"]
reason = "four-phase request into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_target.core_ack"]
to = ["u_regs.u_bridge.u_ack_sync.meta"]
reason = "four-phase acknowledge into the register-port domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_target.reset_notice"]
to = ["u_regs.u_bridge.u_notice_sync.meta"]
reason = "core reset state into the register-port domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.notice_ack"]
to = ["u_regs.u_target.u_notice_ack_sync.meta"]
reason = "confirmation of the core reset notice into the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.hold_write", "u_regs.u_bridge.hold_addr", "u_regs.u_bridge.hold_wdata"]
reason = "address and write data are held from before the request rises until it falls, and the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.response_data"]
reason = "read data is held from before the acknowledge rises, and the register-port side samples it only after the synchronized acknowledge"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into 16 chains after placement, with scan_en low in functional mode"

# Power from the testbench's workload
[power]
mode = "func"
workload = "test=workload"
# Feed points of a 40 um bump array on each rail's M9 straps, as the grid stage
# writes them (reports/power_sources.toml) for the frozen outline and grid
sources.VDD = [["M9", 24.660, 22.160], ["M9", 60.660, 22.160], ["M9", 102.660, 22.160], ["M9", 144.660, 22.160], ["M9", 180.660, 22.160], ["M9", 222.660, 22.160], ["M9", 264.660, 22.160], ["M9", 300.660, 22.160], ["M9", 24.660, 62.160], ["M9", 60.660, 62.160], ["M9", 102.660, 62.160], ["M9", 144.660, 62.160], ["M9", 180.660, 62.160], ["M9", 222.660, 62.160], ["M9", 264.660, 62.160], ["M9", 300.660, 62.160], ["M9", 24.660, 102.160], ["M9", 60.660, 102.160], ["M9", 102.660, 102.160], ["M9", 144.660, 102.160], ["M9", 180.660, 102.160], ["M9", 222.660, 102.160], ["M9", 264.660, 102.160], ["M9", 300.660, 102.160], ["M9", 24.660, 142.160], ["M9", 60.660, 142.160], ["M9", 102.660, 142.160], ["M9", 144.660, 142.160], ["M9", 180.660, 142.160], ["M9", 222.660, 142.160], ["M9", 264.660, 142.160], ["M9", 300.660, 142.160]]
sources.VSS = [["M9", 21.660, 22.160], ["M9", 63.660, 22.160], ["M9", 99.660, 22.160], ["M9", 141.660, 22.160], ["M9", 183.660, 22.160], ["M9", 219.660, 22.160], ["M9", 261.660, 22.160], ["M9", 303.660, 22.160], ["M9", 21.660, 62.160], ["M9", 63.660, 62.160], ["M9", 99.660, 62.160], ["M9", 141.660, 62.160], ["M9", 183.660, 62.160], ["M9", 219.660, 62.160], ["M9", 261.660, 62.160], ["M9", 303.660, 62.160], ["M9", 21.660, 102.160], ["M9", 63.660, 102.160], ["M9", 99.660, 102.160], ["M9", 141.660, 102.160], ["M9", 183.660, 102.160], ["M9", 219.660, 102.160], ["M9", 261.660, 102.160], ["M9", 303.660, 102.160], ["M9", 21.660, 142.160], ["M9", 63.660, 142.160], ["M9", 99.660, 142.160], ["M9", 141.660, 142.160], ["M9", 183.660, 142.160], ["M9", 219.660, 142.160], ["M9", 261.660, 142.160], ["M9", 303.660, 142.160]]

# The lockup latch between the register-port flops and the core flops of chain 0
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the scan chain crosses from reg_clk to clk behind it"

# No register is wider than 20 bits, so the upper write data bits are unread
[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable bit above 19; the bus is 32 bits wide for the chip's register fabric"
