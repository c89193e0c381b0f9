# ============================================================================
# eco1_enables.tcl  Slack of the counters' clock-gate enables
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set odb  $::env(ENABLES_ODB)
set spef $::env(ENABLES_SPEF)
set label $::env(ENABLES_LABEL)

set ::clock_tree_built 1
read_db $odb
read_corner_views $repair_corners
read_constraints
foreach corner $repair_corners {
    read_spef -corner $corner $spef
}

set pins [get_pins -hierarchical u_counters.g_word*.u_*_gate.u_icg/ENA]
if {[llength $pins] != 10} {
    error "[llength $pins] counter clock-gate enables found, not 10"
}
set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
set hold  [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
puts [format "enables %-14s grade %-6s setup %6.1f ps at %s  hold %6.1f ps at %s" $label $::env(GRADE) \
          $setup $setup_corner $hold $hold_corner]
