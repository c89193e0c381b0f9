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

# Drop-in for releases 1.0 to 1.2: pins, pin order and outline as release
# 1.0 had them (signoff/release_1.0, from scripts/start_def.py)
[frozen]
start  = "signoff/release_1.0/rdv_top.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a new base layout that keeps release 1.0's pins, pin order and outline"
