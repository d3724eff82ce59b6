# Crabapple-CTX release 1.5 sign-off configuration, the functional ECO on release 1.4's layout

include = "signoff/ctx_top_eco.limits.toml"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# Metal-only change on release 1.4's routed layout, as make rebuilds it
[frozen]
start = "build/ctx_top/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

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

# The ECO's own targets
# The spare flip-flop that becomes sdo_filter takes the RTL register's name,
# which the equivalence checks pair registers by. The frozen check counts that
# one cell as removed under its spare name and added under the new one; its
# base layers show the same cells in the same places.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 88 new nets and 106 nets that the change list names as changed; the router
# moves no other net
[[goal]]
figure = "nets_rerouted"
max = 194
