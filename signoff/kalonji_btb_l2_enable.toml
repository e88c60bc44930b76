# Sign-off of release 1.2: the L2 lookup enable, a functional ECO on release 1.1's routed database
include = "signoff/kalonji_btb.limits.toml"
design = "build/eco/l2_enable/src/design.json"
patience = 3

[files]
synth = "build/eco/l2_enable/flow/1_synth.v"
odb = "build/eco/l2_enable/flow/6_final.odb"
gds = "build/eco/l2_enable/flow/6_final.gds"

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

# The ECO starts from release 1.1's final database as make rebuilds it, and keeps the ports, pins,
# outline and every placed cell. Fill under the new cells is the only start cell removed.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The fill cells under the new cells, listed by the ECO stage in reports/removed_fill.txt
except = [
    "FILLER_120_1263", "FILLER_120_1265", "FILLER_120_1267", "FILLER_120_1269", "FILLER_120_1271",
    "FILLER_120_1273", "FILLER_120_1275", "FILLER_120_1277", "FILLER_120_1279", "FILLER_120_1281",
    "FILLER_120_1283", "FILLER_120_1285", "FILLER_120_1287", "FILLER_120_1289", "FILLER_120_1291",
    "FILLER_120_1293", "FILLER_120_1295", "FILLER_121_1281", "FILLER_121_1283", "FILLER_121_1285",
    "FILLER_121_1287", "FILLER_121_1289", "FILLER_121_1291", "FILLER_121_1293", "FILLER_121_1295",
    "FILLER_121_1297", "FILLER_121_1299", "FILLER_121_1301", "FILLER_121_1303", "FILLER_121_1305",
    "FILLER_125_1257", "FILLER_125_1259", "FILLER_125_1261", "FILLER_125_1263", "FILLER_125_1265",
    "FILLER_125_1267", "FILLER_126_1259", "FILLER_126_1261", "FILLER_126_1263", "FILLER_126_1265",
    "FILLER_128_1275", "FILLER_128_1277", "FILLER_128_1279", "FILLER_205_1292", "FILLER_205_1294",
    "FILLER_205_1296", "FILLER_205_1298", "FILLER_205_1300", "FILLER_252_1178", "FILLER_252_1180",
    "FILLER_252_1182",
]
reason = "fill under the ECO's new cells is removed, and the gaps left beside them are filled again"

# Goals of the ECO, from its plan: 11 new cells (the register and ten gates) and at most two hold
# buffers on the register's scan links; fill removed under them, at most one filler a site of the
# new cells (89 sites for the eleven, 5 for each buffer) and one straddling each end; fill put back
# at most in the two end gaps of each new cell.
[[goal]]
figure = "cells_added"
max = 39

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "cells_moved"
max = 0

# Threshold swaps only on the 21 existing cells whose pins the change joins
[[goal]]
figure = "cells_resized"
max = 21

# The 24 nets whose pins change, two more for the hold buffers, up to five nets whose wires are
# removed after DRT-1231, and up to 20 neighbouring nets that the router rips up around new pins
[[goal]]
figure = "nets_rerouted"
max = 51

# Committed hand-off views of release 1.2, equal to those that make eco-views has just built
[[rebuilt]]
committed = "views/l2_enable/kalonji_btb.lef"
built = "build/eco/l2_enable/views/kalonji_btb.lef"

[[rebuilt]]
committed = "views/l2_enable/kalonji_btb_SS.lib"
built = "build/eco/l2_enable/views/kalonji_btb_SS.lib"

[[rebuilt]]
committed = "views/l2_enable/kalonji_btb_TT.lib"
built = "build/eco/l2_enable/views/kalonji_btb_TT.lib"

[[rebuilt]]
committed = "views/l2_enable/kalonji_btb_FF.lib"
built = "build/eco/l2_enable/views/kalonji_btb_FF.lib"

[[rebuilt]]
committed = "views/l2_enable/kalonji_btb.func.sdc"
built = "build/eco/l2_enable/views/kalonji_btb.func.sdc"

[[rebuilt]]
committed = "views/l2_enable/kalonji_btb.shift.sdc"
built = "build/eco/l2_enable/views/kalonji_btb.shift.sdc"
