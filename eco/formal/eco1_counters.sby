[tasks]
patched_induction patched induction
patched_cover patched cover
patched_pdr0 patched pdr
patched_pdr1 patched pdr
patched_pdr2 patched pdr
patched_pdr3 patched pdr
patched_pdr4 patched pdr
release_induction release induction
release_pdr0 release pdr
release_pdr1 release pdr
release_pdr2 release pdr
release_pdr3 release pdr
release_pdr4 release pdr

[options]
induction: mode prove
induction: depth 6
pdr: mode prove
cover: mode cover
cover: depth 8
multiclock on

[engines]
induction: smtbmc yices
pdr: abc pdr
cover: smtbmc yices

[script]
--pycode-begin--
side = "eco1" if "patched" in tags else "release"
counter = task[-1] if "pdr" in tags else "-1"
output(f"read_slang -G COUNTER={counter} --top eco1_counters {side}/rdv_counters.v {side}/rdv_clock_gate.v icg_latch.v eco1_counters.sv")
--pycode-end--
prep -top eco1_counters

[files]
eco1/rdv_counters.v ../../build/eco1/rtl/rdv_counters.v
eco1/rdv_clock_gate.v ../../build/eco1/rtl/rdv_clock_gate.v
release/rdv_counters.v ../../rtl/rdv_counters.v
release/rdv_clock_gate.v ../../rtl/rdv_clock_gate.v
../../formal/icg_latch.v
eco1_counters.sv
