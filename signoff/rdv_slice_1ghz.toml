# ============================================================================
# rdv_slice_1ghz.toml  Sign-off configuration of the tracker slice, 1.0 GHz grade
# ============================================================================
include = ["signoff/rdv_slice_1ghz.limits.toml", "signoff/rdv_slice.impl.toml"]
design  = "designs/rdv_slice_1ghz.json"

# Port budgets of the slice at 1.0 GHz, derived from the top's paths
# (specification, section 5.6); constraints/grades.sdc gives the same figures
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "rtx_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.784]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "bubble"
modes = ["func"]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "sweep_done"
modes = ["func"]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc  = ["constraints/rdv_slice.func.sdc"]
vars = { grade = "1ghz" }
[[mode]]
name = "shift"
sdc  = ["constraints/rdv_slice.shift.sdc"]

# Drop-in for releases 1.0 to 1.2: pins, pin order and outline as release
# 1.0 had them (signoff/release_1.0, from scripts/start_def.py)
[frozen]
start  = "signoff/release_1.0/rdv_slice.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a new base layout that keeps release 1.0's pins, pin order and outline"
