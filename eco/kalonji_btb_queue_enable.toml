# Sign-off of release 2.2 at 800 MHz: the hit queue enable, a metal-only ECO on release 2.1's final database
include = ["signoff/kalonji_btb.limits.toml"]
design = "build/eco/queue_enable/src/design.json"
patience = 3

# -D eco_odb=... judges another database of the ECO, such as its mapped one before routing.
[vars]
eco_odb = "build/eco/queue_enable/flow/6_final.odb"

[files]
synth = "build/eco/queue_enable/flow/1_synth.v"
odb = "$eco_odb"
gds = "build/eco/queue_enable/flow/6_final.gds"

# Functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "800" }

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

# Metal-only change on release 2.1's final database as make rebuilds it
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "every changed net is routed on M1 to M5, so M6 to M9 and the vias above M5 hold release 2.1's wires, vias and fill"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan changes 19 nets: eight new ones, the nine tapped nets (the register's output among them)
# and the used group's two tie nets. No other net may be routed again.
[[goal]]
figure = "nets_rerouted"
max = 19

# Committed views of release 2.2: this grade's timing views, and the abstract, shift constraints
# and spare map of both grades
[[rebuilt]]
committed = "views/queue_enable/kalonji_btb.func.sdc"
built = "build/eco/queue_enable/views/kalonji_btb.func.sdc"

[[rebuilt]]
committed = "views/queue_enable/kalonji_btb_SS.lib"
built = "build/eco/queue_enable/views/kalonji_btb_SS.lib"

[[rebuilt]]
committed = "views/queue_enable/kalonji_btb_TT.lib"
built = "build/eco/queue_enable/views/kalonji_btb_TT.lib"

[[rebuilt]]
committed = "views/queue_enable/kalonji_btb_FF.lib"
built = "build/eco/queue_enable/views/kalonji_btb_FF.lib"

[[rebuilt]]
committed = "views/queue_enable/kalonji_btb.lef"
built = "build/eco/queue_enable/views/kalonji_btb.lef"

[[rebuilt]]
committed = "views/queue_enable/kalonji_btb.shift.sdc"
built = "build/eco/queue_enable/views/kalonji_btb.shift.sdc"

[[rebuilt]]
committed = "views/queue_enable/kalonji_btb.spares.txt"
built = "build/eco/queue_enable/views/kalonji_btb.spares.txt"
