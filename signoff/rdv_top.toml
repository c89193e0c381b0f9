# ============================================================================
# rdv_top.toml  Sign-off configuration of the top level, 900 MHz grade
# ============================================================================
include = ["signoff/rdv_top.limits.toml", "signoff/rdv_top.impl.toml"]
design  = "design.json"

[[mode]]
name = "func"
sdc  = ["constraints/rdv_top.func.sdc"]
vars = { grade = "900mhz" }
[[mode]]
name = "shift"
sdc  = ["constraints/rdv_top.shift.sdc"]
