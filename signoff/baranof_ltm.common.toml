# Entries that the release and every ECO configuration share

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
# Feed points of the 24 um pad array on each rail's M9 straps, as the grid
# stage writes them (reports/power_sources.toml) for the frozen outline and grid
sources.VDD = [["M9", 5.760, 2.851], ["M9", 53.760, 2.851], ["M9", 48.960, 2.851], ["M9", 44.160, 2.851], ["M9", 101.760, 2.851], ["M9", 96.960, 2.851], ["M9", 92.160, 2.851], ["M9", 149.760, 2.851], ["M9", 144.960, 2.851], ["M9", 140.160, 2.851], ["M9", 197.760, 2.851], ["M9", 192.960, 2.851], ["M9", 188.160, 2.851], ["M9", 245.760, 2.851], ["M9", 240.960, 2.851], ["M9", 236.160, 2.851], ["M9", 293.760, 2.851], ["M9", 288.960, 2.851], ["M9", 284.160, 2.851], ["M9", 336.960, 2.851], ["M9", 332.160, 2.851], ["M9", 29.760, 26.670], ["M9", 24.960, 26.670], ["M9", 20.160, 26.670], ["M9", 77.760, 26.670], ["M9", 72.960, 26.670], ["M9", 68.160, 26.670], ["M9", 125.760, 26.670], ["M9", 120.960, 26.670], ["M9", 116.160, 26.670], ["M9", 173.760, 26.670], ["M9", 168.960, 26.670], ["M9", 164.160, 26.670], ["M9", 221.760, 26.670], ["M9", 216.960, 26.670], ["M9", 212.160, 26.670], ["M9", 269.760, 26.670], ["M9", 264.960, 26.670], ["M9", 260.160, 26.670], ["M9", 317.760, 26.670], ["M9", 312.960, 26.670], ["M9", 308.160, 26.670], ["M9", 5.760, 50.670], ["M9", 53.760, 50.670], ["M9", 48.960, 50.670], ["M9", 44.160, 50.670], ["M9", 101.760, 50.670], ["M9", 96.960, 50.670], ["M9", 92.160, 50.670], ["M9", 149.760, 50.670], ["M9", 144.960, 50.670], ["M9", 140.160, 50.670], ["M9", 197.760, 50.670], ["M9", 192.960, 50.670], ["M9", 188.160, 50.670], ["M9", 245.760, 50.670], ["M9", 240.960, 50.670], ["M9", 236.160, 50.670], ["M9", 293.760, 50.670], ["M9", 288.960, 50.670], ["M9", 284.160, 50.670], ["M9", 336.960, 50.670], ["M9", 332.160, 50.670], ["M9", 29.760, 74.670], ["M9", 24.960, 74.670], ["M9", 20.160, 74.670], ["M9", 77.760, 74.670], ["M9", 72.960, 74.670], ["M9", 68.160, 74.670], ["M9", 125.760, 74.670], ["M9", 120.960, 74.670], ["M9", 116.160, 74.670], ["M9", 173.760, 74.670], ["M9", 168.960, 74.670], ["M9", 164.160, 74.670], ["M9", 221.760, 74.670], ["M9", 216.960, 74.670], ["M9", 212.160, 74.670], ["M9", 269.760, 74.670], ["M9", 264.960, 74.670], ["M9", 260.160, 74.670], ["M9", 317.760, 74.670], ["M9", 312.960, 74.670], ["M9", 308.160, 74.670], ["M9", 5.760, 98.670], ["M9", 53.760, 98.670], ["M9", 48.960, 98.670], ["M9", 44.160, 98.670], ["M9", 101.760, 98.670], ["M9", 96.960, 98.670], ["M9", 92.160, 98.670], ["M9", 149.760, 98.670], ["M9", 144.960, 98.670], ["M9", 140.160, 98.670], ["M9", 197.760, 98.670], ["M9", 192.960, 98.670], ["M9", 188.160, 98.670], ["M9", 245.760, 98.670], ["M9", 240.960, 98.670], ["M9", 236.160, 98.670], ["M9", 293.760, 98.670], ["M9", 288.960, 98.670], ["M9", 284.160, 98.670], ["M9", 336.960, 98.670], ["M9", 332.160, 98.670], ["M9", 29.760, 122.670], ["M9", 24.960, 122.670], ["M9", 20.160, 122.670], ["M9", 77.760, 122.670], ["M9", 72.960, 122.670], ["M9", 68.160, 122.670], ["M9", 125.760, 122.670], ["M9", 120.960, 122.670], ["M9", 116.160, 122.670], ["M9", 173.760, 122.670], ["M9", 168.960, 122.670], ["M9", 164.160, 122.670], ["M9", 221.760, 122.670], ["M9", 216.960, 122.670], ["M9", 212.160, 122.670], ["M9", 269.760, 122.670], ["M9", 264.960, 122.670], ["M9", 260.160, 122.670], ["M9", 317.760, 122.670], ["M9", 312.960, 122.670], ["M9", 308.160, 122.670], ["M9", 5.760, 146.670], ["M9", 53.760, 146.670], ["M9", 48.960, 146.670], ["M9", 44.160, 146.670], ["M9", 101.760, 146.670], ["M9", 96.960, 146.670], ["M9", 92.160, 146.670], ["M9", 149.760, 146.670], ["M9", 144.960, 146.670], ["M9", 140.160, 146.670], ["M9", 197.760, 146.670], ["M9", 192.960, 146.670], ["M9", 188.160, 146.670], ["M9", 245.760, 146.670], ["M9", 240.960, 146.670], ["M9", 236.160, 146.670], ["M9", 293.760, 146.670], ["M9", 288.960, 146.670], ["M9", 284.160, 146.670], ["M9", 336.960, 146.670], ["M9", 332.160, 146.670], ["M9", 29.760, 170.489], ["M9", 24.960, 170.489], ["M9", 20.160, 170.489], ["M9", 77.760, 170.489], ["M9", 72.960, 170.489], ["M9", 68.160, 170.489], ["M9", 125.760, 170.489], ["M9", 120.960, 170.489], ["M9", 116.160, 170.489], ["M9", 173.760, 170.489], ["M9", 168.960, 170.489], ["M9", 164.160, 170.489], ["M9", 221.760, 170.489], ["M9", 216.960, 170.489], ["M9", 212.160, 170.489], ["M9", 269.760, 170.489], ["M9", 264.960, 170.489], ["M9", 260.160, 170.489], ["M9", 317.760, 170.489], ["M9", 312.960, 170.489], ["M9", 308.160, 170.489]]
sources.VSS = [["M9", 32.160, 2.851], ["M9", 27.360, 2.820], ["M9", 22.560, 2.820], ["M9", 80.160, 2.851], ["M9", 75.360, 2.820], ["M9", 70.560, 2.820], ["M9", 128.160, 2.851], ["M9", 123.360, 2.851], ["M9", 118.560, 2.851], ["M9", 176.160, 2.851], ["M9", 171.360, 2.851], ["M9", 166.560, 2.851], ["M9", 224.160, 2.851], ["M9", 219.360, 2.820], ["M9", 214.560, 2.820], ["M9", 272.160, 2.820], ["M9", 267.360, 2.820], ["M9", 262.560, 2.851], ["M9", 320.160, 2.820], ["M9", 315.360, 2.820], ["M9", 310.560, 2.851], ["M9", 8.160, 26.670], ["M9", 3.360, 26.670], ["M9", 56.160, 26.670], ["M9", 51.360, 26.670], ["M9", 46.560, 26.670], ["M9", 104.160, 26.670], ["M9", 99.360, 26.670], ["M9", 94.560, 26.670], ["M9", 152.160, 26.670], ["M9", 147.360, 26.670], ["M9", 142.560, 26.670], ["M9", 200.160, 26.670], ["M9", 195.360, 26.670], ["M9", 190.560, 26.670], ["M9", 248.160, 26.670], ["M9", 243.360, 26.670], ["M9", 238.560, 26.670], ["M9", 296.160, 26.670], ["M9", 291.360, 26.670], ["M9", 286.560, 26.670], ["M9", 339.360, 26.670], ["M9", 334.560, 26.670], ["M9", 32.160, 50.670], ["M9", 27.360, 50.670], ["M9", 22.560, 50.670], ["M9", 80.160, 50.670], ["M9", 75.360, 50.670], ["M9", 70.560, 50.670], ["M9", 128.160, 50.670], ["M9", 123.360, 50.670], ["M9", 118.560, 50.670], ["M9", 176.160, 50.670], ["M9", 171.360, 50.670], ["M9", 166.560, 50.670], ["M9", 224.160, 50.670], ["M9", 219.360, 50.670], ["M9", 214.560, 50.670], ["M9", 272.160, 50.670], ["M9", 267.360, 50.670], ["M9", 262.560, 50.670], ["M9", 320.160, 50.670], ["M9", 315.360, 50.670], ["M9", 310.560, 50.670], ["M9", 8.160, 74.670], ["M9", 3.360, 74.670], ["M9", 56.160, 74.670], ["M9", 51.360, 74.670], ["M9", 46.560, 74.670], ["M9", 104.160, 74.670], ["M9", 99.360, 74.670], ["M9", 94.560, 74.670], ["M9", 152.160, 74.670], ["M9", 147.360, 74.670], ["M9", 142.560, 74.670], ["M9", 200.160, 74.670], ["M9", 195.360, 74.670], ["M9", 190.560, 74.670], ["M9", 248.160, 74.670], ["M9", 243.360, 74.670], ["M9", 238.560, 74.670], ["M9", 296.160, 74.670], ["M9", 291.360, 74.670], ["M9", 286.560, 74.670], ["M9", 339.360, 74.670], ["M9", 334.560, 74.670], ["M9", 32.160, 98.670], ["M9", 27.360, 98.670], ["M9", 22.560, 98.670], ["M9", 80.160, 98.670], ["M9", 75.360, 98.670], ["M9", 70.560, 98.670], ["M9", 128.160, 98.670], ["M9", 123.360, 98.670], ["M9", 118.560, 98.670], ["M9", 176.160, 98.670], ["M9", 171.360, 98.670], ["M9", 166.560, 98.670], ["M9", 224.160, 98.670], ["M9", 219.360, 98.670], ["M9", 214.560, 98.670], ["M9", 272.160, 98.670], ["M9", 267.360, 98.670], ["M9", 262.560, 98.670], ["M9", 320.160, 98.670], ["M9", 315.360, 98.670], ["M9", 310.560, 98.670], ["M9", 8.160, 122.670], ["M9", 3.360, 122.670], ["M9", 56.160, 122.670], ["M9", 51.360, 122.670], ["M9", 46.560, 122.670], ["M9", 104.160, 122.670], ["M9", 99.360, 122.670], ["M9", 94.560, 122.670], ["M9", 152.160, 122.670], ["M9", 147.360, 122.670], ["M9", 142.560, 122.670], ["M9", 200.160, 122.670], ["M9", 195.360, 122.670], ["M9", 190.560, 122.670], ["M9", 248.160, 122.670], ["M9", 243.360, 122.670], ["M9", 238.560, 122.670], ["M9", 296.160, 122.670], ["M9", 291.360, 122.670], ["M9", 286.560, 122.670], ["M9", 339.360, 122.670], ["M9", 334.560, 122.670], ["M9", 32.160, 146.670], ["M9", 27.360, 146.670], ["M9", 22.560, 146.670], ["M9", 80.160, 146.670], ["M9", 75.360, 146.670], ["M9", 70.560, 146.670], ["M9", 128.160, 146.670], ["M9", 123.360, 146.670], ["M9", 118.560, 146.670], ["M9", 176.160, 146.670], ["M9", 171.360, 146.670], ["M9", 166.560, 146.670], ["M9", 224.160, 146.670], ["M9", 219.360, 146.670], ["M9", 214.560, 146.670], ["M9", 272.160, 146.670], ["M9", 267.360, 146.670], ["M9", 262.560, 146.670], ["M9", 320.160, 146.670], ["M9", 315.360, 146.670], ["M9", 310.560, 146.670], ["M9", 8.160, 170.520], ["M9", 3.360, 170.520], ["M9", 56.160, 170.520], ["M9", 51.360, 170.520], ["M9", 46.560, 170.520], ["M9", 104.160, 170.520], ["M9", 99.360, 170.520], ["M9", 94.560, 170.520], ["M9", 152.160, 170.520], ["M9", 147.360, 170.520], ["M9", 142.560, 170.520], ["M9", 200.160, 170.489], ["M9", 195.360, 170.489], ["M9", 190.560, 170.520], ["M9", 248.160, 170.489], ["M9", 243.360, 170.489], ["M9", 238.560, 170.489], ["M9", 296.160, 170.489], ["M9", 291.360, 170.489], ["M9", 286.560, 170.489], ["M9", 339.360, 170.489], ["M9", 334.560, 170.489]]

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
