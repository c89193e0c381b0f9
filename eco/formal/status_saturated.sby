# ============================================================================
# status_saturated.sby  Proof of STATUS.SATURATED on the patched RTL
# ============================================================================

[tasks]
status
status_cover

[options]
status: mode prove
status: depth 10
status_cover: mode cover
status_cover: depth 8
multiclock on

[engines]
smtbmc yices

[script]
# The ports are connected only where the RTL has them (see run_proof)
--pycode-begin--
import os
define = "-DSATURATED_PORTS " if os.environ.get("SATURATED_PORTS") == "1" else ""
output("read_verilog -formal step_clock.v")
output(f"read_slang {define}--top status_saturated rdv_counters.v rdv_axi_slave.v rdv_clock_gate.v icg_latch.v status_saturated.sv")
--pycode-end--
prep -top status_saturated
# The read and write decodes are elaborated as ROMs, whose contents would
# be free state in the induction step, so they are mapped to logic.
memory_map -rom-only
opt_clean

[files]
# RTL_DIR names the RTL under test
--pycode-begin--
import os
rtl = os.environ["RTL_DIR"]
for name in ("rdv_counters.v", "rdv_axi_slave.v", "rdv_clock_gate.v"):
    output(f"{name} {rtl}/{name}")
--pycode-end--
../../formal/icg_latch.v
step_clock.v
status_saturated.sv
