# Sign-off of kalonji_btb, flat on ASAP7
include = "signoff/kalonji_btb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift, scan enable held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Scan stitching rewires flop inputs and drives scan_out after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Committed hand-off views, equal to those that make views has just built
[[rebuilt]]
committed = "views/kalonji_btb.lef"
built = "build/views/kalonji_btb.lef"

[[rebuilt]]
committed = "views/kalonji_btb_SS.lib"
built = "build/views/kalonji_btb_SS.lib"

[[rebuilt]]
committed = "views/kalonji_btb_TT.lib"
built = "build/views/kalonji_btb_TT.lib"

[[rebuilt]]
committed = "views/kalonji_btb_FF.lib"
built = "build/views/kalonji_btb_FF.lib"

[[rebuilt]]
committed = "views/kalonji_btb.func.sdc"
built = "build/views/kalonji_btb.func.sdc"

[[rebuilt]]
committed = "views/kalonji_btb.shift.sdc"
built = "build/views/kalonji_btb.shift.sdc"
