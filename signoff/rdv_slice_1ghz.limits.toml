# Nepheline-RDV tracker slice, 1.0 GHz grade: limits from the specification
# The grade is a drop-in for the 900 MHz block: the same function, latency,
# outline, pins, approved list and SLVT cap, with the core clock at 1.0 GHz.
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the trial-synthesis estimate of 22,000

[[corner]]
name = "SS"                    # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz
uncertainty_ns = [0.008, 0.035]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.0              # slice share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power at full rate, scaled from 900 MHz (3.0 and 1.2 mW) to 1.0 GHz
[power]
macro_mw.fakeram_256x128 = 3.34
macro_mw.fakeram7_256x32 = 1.34
