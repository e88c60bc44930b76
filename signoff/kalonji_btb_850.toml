# Sign-off of kalonji_btb at 850 MHz, flat on ASAP7
include = ["signoff/kalonji_btb_850.limits.toml", "signoff/kalonji_btb.layout.toml"]
design = "design_850.json"

# Functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "850" }

# Scan shift, scan enable held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed timing views of this grade
[[rebuilt]]
committed = "views/kalonji_btb_850.func.sdc"
built = "build/views/kalonji_btb_850.func.sdc"

[[rebuilt]]
committed = "views/kalonji_btb_850_SS.lib"
built = "build/views/kalonji_btb_850_SS.lib"

[[rebuilt]]
committed = "views/kalonji_btb_850_TT.lib"
built = "build/views/kalonji_btb_850_TT.lib"

[[rebuilt]]
committed = "views/kalonji_btb_850_FF.lib"
built = "build/views/kalonji_btb_850_FF.lib"
