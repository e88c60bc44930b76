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
# outline and every placed cell. The fill under the new cells is removed and its gaps filled again,
# which the placement rule does not count.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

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
