# ============================================================================
# rdv_top_1ghz.toml  Sign-off configuration of the top level, 1.0 GHz grade
# ============================================================================
include = ["signoff/rdv_top_1ghz.limits.toml", "signoff/rdv_top.impl.toml"]
design  = "designs/rdv_top_1ghz.json"

[[mode]]
name = "func"
sdc  = ["constraints/rdv_top.func.sdc"]
vars = { grade = "1ghz" }
[[mode]]
name = "shift"
sdc  = ["constraints/rdv_top.shift.sdc"]
