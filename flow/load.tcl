# ============================================================================
# load.tcl  Reading views and stage databases
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc view_lefs {} {
    global lef_list project_dir
    if {![file exists $lef_list]} {
        error "LEF list $lef_list is missing"
    }
    set lefs {}
    set list [open $lef_list r]
    foreach line [split [read $list] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend lefs [file join $project_dir $line]
    }
    close $list
    return $lefs
}

proc read_physical_views {} {
    global design slice_lef
    foreach lef [view_lefs] {
        read_lef $lef
    }
    if {$design eq "rdv_top"} {
        if {![file exists $slice_lef]} {
            error "slice abstract $slice_lef is missing"
        }
        read_lef $slice_lef
    }
}

proc read_timing_views {} {
    global view_dir timing_corner design slice_lib
    set libs [lsort [glob -nocomplain $view_dir/lib/$timing_corner/*.lib]]
    if {[llength $libs] == 0} {
        error "no Liberty in $view_dir/lib/$timing_corner"
    }
    foreach lib $libs {
        read_liberty $lib
    }
    if {$design eq "rdv_top"} {
        if {![file exists $slice_lib]} {
            error "slice timing model $slice_lib is missing"
        }
        read_liberty $slice_lib
    }
}

# Slow and fast views in one session, for repair of setup and hold together
proc read_corner_views {corners} {
    global view_dir design slice_lib
    define_corners {*}$corners
    foreach corner $corners {
        set libs [lsort [glob -nocomplain $view_dir/lib/$corner/*.lib]]
        if {[llength $libs] == 0} {
            error "no Liberty in $view_dir/lib/$corner"
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
        if {$design eq "rdv_top"} {
            set lib [regsub {_[A-Z]+\.lib$} $slice_lib _$corner.lib]
            if {![file exists $lib]} {
                error "slice timing model $lib is missing"
            }
            read_liberty -corner $corner $lib
        }
    }
}

# Once ::clock_tree_built is set, the SDC ties port budgets to the tree.
proc read_constraints {} {
    global sdc_file rc_script dont_use_cells
    if {![file exists $sdc_file]} {
        error "constraints $sdc_file are missing"
    }
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $rc_script
    foreach {layer resistance} $::supply_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set banned [get_lib_cells -quiet $dont_use_cells]
    if {[llength $banned] > 0} {
        set_dont_use $banned
    }
}

# Sign-off checks slew and load on nets that case analysis holds constant
# too, which repair passes over: an INVx1 behind scan_mode drove six loads
# 100 um off at 332 ps against 320 at sign-off (run R25).  This repair runs
# with the mode ports free, and then holds them at 0 again, as the
# functional constraints do.
proc repair_design_free_modes {args} {
    global mode_ports
    set held [get_ports -quiet $mode_ports]
    foreach port $held {
        unset_case_analysis $port
    }
    repair_design {*}$args
    foreach port $held {
        set_case_analysis 0 $port
    }
}

# The slice's scan inputs are repaired for hold against a minimum input
# delay of this credit instead of 0, so that their margin is the hold
# margin less the credit.  At the top a scan path reaches a slice pin
# through the top's port buffer and wires, which only add hold slack,
# while every hold buffer on scan_in costs the slice setup under its
# scan_in budget.  Sign-off still times them from 0.
proc credit_scan_input_hold {credit} {
    global design
    if {$design ne "rdv_slice"} {
        return
    }
    set_input_delay {*}[at_mean_arrival clk] -min $credit [get_ports scan_in*]
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc open_stage {stage {corners ""}} {
    global build_dir
    read_db $build_dir/$stage.odb
    if {$corners eq ""} {
        read_timing_views
    } else {
        read_corner_views $corners
    }
    read_constraints
}

proc save_stage {stage} {
    global build_dir
    file mkdir $build_dir
    write_db      $build_dir/$stage.odb
    write_def     $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# Lower-left and upper-right of the core in microns
proc core_box {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                 [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {micron_value} {
    return [expr {round($micron_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Clock arrival at registers
# ----------------------------------------------------------------------------
# Arrival of the clock's rising edge at a register clock pin, midway between
# early and late, as the port budgets count it; both clocks rise at 0.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of the standard-cell registers of a clock
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Count, mean, earliest and latest arrival over pins
proc arrival_spread {pins clock corner} {
    set times [lmap pin $pins {clock_arrival $pin $clock $corner}]
    if {[llength $times] == 0} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Names made from a bus port lose their brackets, which parasitics readers
# take for escapes and then fail to match.
proc plain_name {name} {
    return [string map {"\[" "_" "\]" ""} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A group name is one port, or a bus given by its base name.
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL"} {
            lappend ports $name
            continue
        }
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            set prefix "$name\["
            if {[string first $prefix $port] == 0
                && [regexp {^([0-9]+)\]$} [string range $port [string length $prefix] end] -> index]} {
                lappend bits [list $index $port]
            }
        }
        if {[llength $bits] == 0} {
            error "no port matches $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

# Track positions in [low, high) on a layer's 0.048 um grid, less the keep-outs.
proc free_tracks {low high keepouts} {
    set tracks {}
    set start [expr {int(ceil(($low - 0.012) / 0.048 - 1e-9))}]
    for {set n $start} {0.012 + $n * 0.048 < $high} {incr n} {
        set position [expr {0.012 + $n * 0.048}]
        set free 1
        foreach keepout $keepouts {
            lassign $keepout from to
            if {$position > $from && $position < $to} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks $position
        }
    }
    return $tracks
}

# Walks back from a clock pin through buffers, inverters and clock gates to a port.
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "clock of [[$iterm getInst] getName] passes [$inst getName] ($master)"
        }
    }
    error "clock of [[$iterm getInst] getName] is too deep"
}
