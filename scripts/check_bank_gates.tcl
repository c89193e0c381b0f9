# ============================================================================
# check_bank_gates.tcl  Timing of the banks' clock gates on the routed slice
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set corner   [setting_from_env TIMING_CORNER SS]
set margin   [setting_from_env BANK_GATE_MARGIN 0.0]
set odb_file [setting_from_env CHECK_ODB $build_dir/final.odb]
set spef     [file rootname $odb_file].spef
foreach file [list $odb_file $spef] {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}

# One corner a session, as sign-off times it
set ::clock_tree_built 1
read_db $odb_file
read_corner_views [list $corner]
read_constraints
read_spef $spef

set check [expr {$corner eq "FF" ? "min" : "max"}]
set gates [get_cells -quiet {u_rec_bank*.u_clock_gate.u_icg u_meta_bank*.u_clock_gate.u_icg}]
if {[llength $gates] != 4} {
    puts "FAIL  [llength $gates] bank clock gates found, 4 expected"
    exit 1
}
lassign [arrival_spread [register_clock_pins clk] clk $corner] count mean

# Worst slack of the paths through a set of pins, from or to them
proc worst_slack {direction pins check} {
    set paths [find_timing_paths -$direction $pins -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

set failed 0
foreach gate $gates {
    set name [get_full_name $gate]
    set bank [regsub {\.u_clock_gate\.u_icg$} $name {.u_ram}]
    set enable [worst_slack to [get_pins $name/ENA] $check]
    set read   [worst_slack from [get_pins $bank/rd_out*] $check]
    set write  [worst_slack to [get_pins -quiet [list $bank/addr_in* $bank/wd_in* $bank/we_in $bank/ce_in]] $check]
    set latency [expr {[clock_arrival [get_pins $bank/clk] clk $corner] - $mean}]
    foreach {what value} [list "gating check" $enable "bank read" $read "bank inputs" $write] {
        if {$value eq ""} {
            puts "FAIL  $name: no $what path at $corner"
            incr failed
        } elseif {$value < $margin} {
            puts [format "FAIL  %s: %s %s slack %.1f ps, below %.1f ps" $name $what $check $value $margin]
            incr failed
        }
    }
    if {$enable ne "" && $read ne "" && $write ne ""} {
        puts [format "gate %-34s %s %s slack: gating check %6.1f ps, bank read %6.1f ps, bank inputs %6.1f ps; bank clock %+.1f ps against the registers' mean" \
                  $name $corner $check $enable $read $write $latency]
    }
}
if {$failed > 0} {
    exit 1
}
puts "pass  bank gates at $corner: every gating check, bank read and bank input path meets $check slack of $margin ps"
exit 0
