# Nepheline-RDV top level after the saturating-counter ECO, 900 MHz grade:
# the same limits as the released top of this grade.
include = "signoff/rdv_top.limits.toml"
