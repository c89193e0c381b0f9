# ============================================================================
# rdv_top_eco2.toml  Sign-off of the eco2 top, 900 MHz grade
# ============================================================================
include = ["signoff/rdv_top_eco2.limits.toml", "signoff/rdv_top_eco2.impl.toml"]
design  = "designs/rdv_top_eco2.json"

# Netlist synthesized from the patched RTL by the top's frozen script, and
# the ECO's routed top
[files]
synth = "build/eco2/rdv_top/synth/synth.v"
def   = "build/eco2/rdv_top/final.def"
gds   = "build/eco2/rdv_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rdv_top.func.sdc"]
vars = { grade = "900mhz" }
[[mode]]
name = "shift"
sdc  = ["constraints/rdv_top.shift.sdc"]

# Release 1.3's routed top is the start.  The patch reroutes its changed
# nets on M2 to M5, and the base nets that it reloads came off M1 to M5, so
# every layer above M5 is held whole (specification, section 17.4).
[frozen]
start  = "build/rdv_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO on release 1.3's spare cells"

# Targets of the ECO: no cell added, removed, moved or resized, and no more
# nets rerouted than the patch changes.  Those are 26: the 11 outputs of the
# spare gates, the 13 base nets that take a spare input (the base read-data
# bit among them, which also leaves the register), and the tie nets of the
# two clusters used.  Three more allow a spare buffer on the new path for
# hold: its input, its output and its cluster's tie net.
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
[[goal]]
figure = "nets_rerouted"
max = 29
