# Crabapple-CTX sign-off configuration, the 1.1 GHz grade

include = "signoff/ctx_top_1100.limits.toml"
design = "build/ctx_top_1100/design.json"
patience = 3

[files]
synth = "build/ctx_top_1100/synth/synth.v"
def = "build/ctx_top_1100/pnr/final.def"
gds = "build/ctx_top_1100/pnr/final.gds"

# A layout that must drop into the 1.0 GHz layout's place in the chip
[frozen]
start = "build/ctx_top/pnr/final.def"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The kit's model of the register file lacks the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["build/src/tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.write_gray", "u_mgmt_port.answer_level", "u_mgmt_port.blocked", "u_mgmt_port.request_level"]
reason = "Gray write pointer of each elastic buffer, and the request, answer and blocked levels of the register port"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.u_reset_sync.sync_q"]
reason = "asynchronous reset pin, released through the mgmt_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["g_lane[*].u_lane_rx.u_lane_hold.u_reset_sync.sync_q", "g_lane[*].u_lane_rx.u_rx_reset.u_reset_sync.sync_q", "u_core_reset.u_reset_sync.sync_q"]
reason = "asynchronous reset pin; it also holds each lane on the core side and each rx domain"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["g_lane[*].u_lane_rx.u_lane_hold.u_reset_sync.sync_q", "g_lane[*].u_lane_rx.u_rx_reset.u_reset_sync.sync_q"]
reason = "asynchronous lane reset pin, released in its rx domain and in the core side's lane hold"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_port.held_write", "u_mgmt_port.held_wdata", "u_mgmt_port.held_address"]
to = ["u_mgmt_port.reg_we", "u_mgmt_port.reg_wdata", "u_mgmt_port.reg_addr"]
reason = "request held on mgmt_clk while the request level is high, taken on core_clk once the synchronized level shows it"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_port.answer_rdata", "u_mgmt_port.answer_err"]
to = ["u_mgmt_port.mgmt_rdata", "u_mgmt_port.mgmt_err"]
reason = "answer held on core_clk while the answer level is high, taken on mgmt_clk once the synchronized level shows it"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.g_entry[*].entry_q"]
to = ["g_lane[*].u_lane_rx.word"]
reason = "elastic buffer words, read on core_clk only behind the synchronized Gray write pointer"

# The grade's own targets
# Release 1.5's 78.9 mW scaled to 1.1 GHz, plus 5% for the cells that the
# grade upsizes or swaps to a lower threshold voltage
[[goal]]
figure = "power_mw"
max = 91
