# ============================================================================
# release_miter.sby  Patched counters and slave against release 1.3
# ============================================================================

[tasks]
miter
miter_cover

[options]
miter: mode prove
miter: depth 4
miter_cover: mode cover
miter_cover: depth 4
multiclock on

[engines]
smtbmc yices

[script]
--pycode-begin--
import os
define = "-DSATURATED_PORTS " if os.environ.get("SATURATED_PORTS") == "1" else ""
output("read_verilog -formal step_clock.v")
output(f"read_slang {define}--top release_miter rdv_counters.v rdv_axi_slave.v rdv_clock_gate.v "
       "rdv_counters_release.v rdv_axi_slave_release.v rdv_clock_gate_release.v icg_latch.v release_miter.sv")
--pycode-end--
prep -top release_miter
# The read and write decodes are elaborated as ROMs, whose contents would
# be free state in the induction step, so they are mapped to logic.
memory_map -rom-only
opt_clean

[files]
# RTL_DIR names the RTL under test, RELEASE_DIR the renamed copies of rtl/
--pycode-begin--
import os
rtl = os.environ["RTL_DIR"]
release = os.environ["RELEASE_DIR"]
for name in ("rdv_counters", "rdv_axi_slave", "rdv_clock_gate"):
    output(f"{name}.v {rtl}/{name}.v")
    output(f"{name}_release.v {release}/{name}_release.v")
--pycode-end--
../../formal/icg_latch.v
step_clock.v
release_miter.sv
