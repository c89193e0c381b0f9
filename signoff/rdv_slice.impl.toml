# ============================================================================
# rdv_slice.impl.toml  The slice's implementation, as both grades sign it off
# ============================================================================
# rdv_slice.toml (900 MHz) and rdv_slice_1ghz.toml (1.0 GHz) include this
# file: one layout, its views, memories and allowances. Each grade's file
# adds its limits, design file, modes and port budgets.

[files]
synth = "build/rdv_slice/synth/synth.v"
def   = "build/rdv_slice/final.def"
gds   = "build/rdv_slice/final.gds"

# Restricted view
[[corner]]
name = "SS"
lib  = ["build/view/lib/SS/*.lib"]
[[corner]]
name = "TT"
lib  = ["build/view/lib/TT/*.lib"]
[[corner]]
name = "FF"
lib  = ["build/view/lib/FF/*.lib"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["evt_data[32]", "evt_data[33]"]
reason = "bits 33:32 of the event word are ignored, as the interface specification, section 3.1, states"
