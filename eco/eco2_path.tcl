# ============================================================================
# eco2_path.tcl  Slack of read-data bit 1 at one corner and grade
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set odb   $::env(PATH_ODB)
set spef  $::env(PATH_SPEF)
set label $::env(PATH_LABEL)
set grade $::env(GRADE)

# One corner a session, as sign-off times them
set ::clock_tree_built 1
read_db $odb
read_timing_views
read_constraints
read_spef $spef

set pin [get_pins {u_axi_slave.read_data[1]$_DFF_P_/D}]
if {[llength $pin] != 1} {
    error "read-data bit 1 is not in $odb"
}
set kind [expr {$timing_corner eq $setup_corner ? "max" : "min"}]
set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
puts [format "path %-6s grade %-6s corner %s %-5s %7.1f ps" $label $grade $timing_corner \
          [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
set report_dir [file dirname $::env(PATH_REPORT)]
file mkdir $report_dir
report_checks -to $pin -path_delay $kind -digits 1 -fields {slew cap fanout} -format full_clock_expanded \
    > $::env(PATH_REPORT)
