# Layout, macros and views shared by both speed grades, which sign off one final database
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

# Abstract, shift constraints and spare map, the same for both grades
[[rebuilt]]
committed = "views/kalonji_btb.lef"
built = "build/views/kalonji_btb.lef"

[[rebuilt]]
committed = "views/kalonji_btb.shift.sdc"
built = "build/views/kalonji_btb.shift.sdc"

[[rebuilt]]
committed = "views/kalonji_btb.spares.txt"
built = "build/views/kalonji_btb.spares.txt"
