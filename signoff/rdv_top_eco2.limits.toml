# Nepheline-RDV top level after the metal-only ECO of the saturation summary
# bit, 900 MHz grade: the same limits as the released top of this grade.
include = "signoff/rdv_top.limits.toml"
