# Sign-off of kalonji_btb at 800 MHz, flat on ASAP7
include = ["signoff/kalonji_btb.limits.toml", "signoff/kalonji_btb.layout.toml"]
design = "design.json"

# Functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "800" }

# Scan shift, scan enable held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed timing views of this grade
[[rebuilt]]
committed = "views/kalonji_btb.func.sdc"
built = "build/views/kalonji_btb.func.sdc"

[[rebuilt]]
committed = "views/kalonji_btb_SS.lib"
built = "build/views/kalonji_btb_SS.lib"

[[rebuilt]]
committed = "views/kalonji_btb_TT.lib"
built = "build/views/kalonji_btb_TT.lib"

[[rebuilt]]
committed = "views/kalonji_btb_FF.lib"
built = "build/views/kalonji_btb_FF.lib"
