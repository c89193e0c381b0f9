# Nepheline-RDV top level after the metal-only ECO of the saturation summary
# bit, 1.0 GHz grade: the same limits as the released top of this grade.
include = "signoff/rdv_top_1ghz.limits.toml"
