# Crabapple-CTX sign-off configuration

include = "signoff/ctx_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ctx_top/synth/synth.v"
def = "build/ctx_top/pnr/final.def"
gds = "build/ctx_top/pnr/final.gds"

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
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"
