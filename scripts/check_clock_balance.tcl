# ============================================================================
# check_clock_balance.tcl  clk_axi against clk at the crossing registers
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set corner   [setting_from_env TIMING_CORNER SS]
set limit    [setting_from_env CLOCK_BALANCE_LIMIT 10.0]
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

# Registers of each clock that launch or capture a path of the other
proc crossing_pins {clock other} {
    set own [register_clock_pins $clock]
    set other_cells {}
    foreach pin [register_clock_pins $other] {
        dict set other_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set pins {}
    foreach pin $own {
        set cell [get_cells -of_objects $pin]
        set near [concat [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] \
                              -startpoints_only -only_cells] \
                         [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
                              -endpoints_only -only_cells]]
        foreach cell $near {
            if {[dict exists $other_cells [get_full_name $cell]]} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}

set leader_pins   [crossing_pins $leader_clock $follower_clock]
set follower_pins [crossing_pins $follower_clock $leader_clock]
lassign [arrival_spread $leader_pins $leader_clock $corner] leader_count leader_mean leader_early leader_late
lassign [arrival_spread $follower_pins $follower_clock $corner] follower_count follower_mean follower_early follower_late
puts [format "balance %s: %s %d crossing registers, mean %.1f ps (%.1f to %.1f)" $corner $leader_clock \
          $leader_count $leader_mean $leader_early $leader_late]
puts [format "balance %s: %s %d crossing registers, mean %.1f ps (%.1f to %.1f)" $corner $follower_clock \
          $follower_count $follower_mean $follower_early $follower_late]

if {$leader_count == 0 || $follower_count == 0} {
    puts "FAIL  no crossing registers found"
    exit 1
}
set gap [expr {$follower_mean - $leader_mean}]
if {abs($gap) <= $limit} {
    puts [format "pass  %s %s arrives %+.1f ps from %s, within %.1f ps" $corner $follower_clock $gap \
              $leader_clock $limit]
    exit 0
}
puts [format "FAIL  %s %s arrives %+.1f ps from %s, limit %.1f ps" $corner $follower_clock $gap \
          $leader_clock $limit]
exit 1
