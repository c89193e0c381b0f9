# ============================================================================
# rdv_top_eco1.toml  Sign-off of the ECO top, 900 MHz grade
# ============================================================================
include = ["signoff/rdv_top_eco1.limits.toml", "signoff/rdv_top_eco1.impl.toml"]
design  = "designs/rdv_top_eco1.json"

# Netlist resynthesized from the patched RTL, and the ECO's routed top
[files]
synth = "build/eco1/rdv_top/synth/synth.v"
def   = "build/eco1/rdv_top/final.def"
gds   = "build/eco1/rdv_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rdv_top.func.sdc"]
vars = { grade = "900mhz" }
[[mode]]
name = "shift"
sdc  = ["constraints/rdv_top.shift.sdc"]

# Release 1.1's routed top is the start. Fill is not compared by the check,
# so the fill taken out under the new cells needs no exception.
[frozen]
start = "build/rdv_top/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of the ECO, from the plan's estimate of about 60 gates: 40 to 80
# gates added in free sites, no start cell moved or removed, and the nets
# rerouted bounded by the new gates' outputs, the ten enables, and the 160
# count bits and the step, clear and reset nets that the new gates read
[[goal]]
figure = "cells_added"
max = 80
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 400
