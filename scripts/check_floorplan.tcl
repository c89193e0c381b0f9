# ============================================================================
# check_floorplan.tcl  Placed layout against the floorplan and scan plan
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set def_file [setting_from_env CHECK_DEF $build_dir/detail_place.def]
if {![file exists $def_file]} {
    puts "FAIL  no placed layout at $def_file"
    exit 1
}
read_physical_views
read_def $def_file

set block    [ord::get_db_block]
set failures 0
set checks   0

proc expect {ok message} {
    incr ::checks
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts [format "layout %s: die %.3f x %.3f um" $def_file $die_width $die_height]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
expect [expr {$unplaced == 0}] "every instance is placed ($unplaced not)"

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {$design eq "rdv_slice"} {
    expect [expr {abs($utilization - $slice_utilization) <= $utilization_tolerance}] \
        [format "utilization %.1f %% within %.1f of %.1f %%" $utilization $utilization_tolerance $slice_utilization]
} else {
    puts [format "note  utilization %.1f %%, slices included" $utilization]
}

# Halos: no cell within the row keep-out around a macro
lassign $macro_row_halo halo_x halo_y
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set halo [list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] \
                   [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]]
    set intruders 0
    foreach cell $cells {
        if {[overlaps [box_um [$cell getBBox]] $halo]} {
            incr intruders
        }
    }
    expect [expr {$intruders == 0}] "halo of [$macro getName] holds no cell ($intruders)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The side that carries a macro's signal pins, from the pins' own shapes
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set sum [expr {$sum + ($px0 + $px1) / 2.0}]
        incr count
    }
    return [expr {$sum / $count < ($x0 + $x1) / 2.0 ? "west" : "east"}]
}

proc macro_named {wrapper} {
    foreach inst $::macros {
        set name [$inst getName]
        if {$name eq $wrapper || [string match "${wrapper}\[./\]*" $name]} {
            return $inst
        }
    }
    return NULL
}

if {$design eq "rdv_slice"} {
    set plan [list \
        [lindex $record_instances 0] MY west \
        [lindex $record_instances 1] R0 east \
        [lindex $meta_instances 0]   MY west \
        [lindex $meta_instances 1]   R0 east]
    set die_centre_x [expr {($die_x0 + $die_x1) / 2.0}]
    set core_centre_y [expr {($core_y0 + $core_y1) / 2.0}]
    foreach {wrapper orientation half} $plan {
        set inst [macro_named $wrapper]
        if {$inst eq "NULL"} {
            expect 0 "macro under $wrapper exists"
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set facing [expr {$half eq "west" ? "east" : "west"}]
        expect [expr {[$inst getOrient] eq $orientation}] "$wrapper is $orientation ([$inst getOrient])"
        expect [expr {[pin_side $inst] eq $facing}] "$wrapper has its pins toward the centre ($facing)"
        expect [expr {($half eq "west") == ($x1 < $die_centre_x)}] "$wrapper stands in the $half half"
    }
    foreach wrapper $record_instances edge {west east} {
        set inst [macro_named $wrapper]
        if {$inst eq "NULL"} {
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set gap [expr {$edge eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
        expect [expr {$gap < $site_width}] [format "%s is flush with the %s edge (%.3f um)" $wrapper $edge $gap]
    }
    foreach wrapper $meta_instances record $record_instances {
        set inst [macro_named $wrapper]
        set bank [macro_named $record]
        if {$inst eq "NULL" || $bank eq "NULL"} {
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lassign [box_um [$bank getBBox]] bx0 by0 bx1 by1
        expect [expr {$y0 >= $core_centre_y}] "$wrapper stands in the north half"
        set channel [expr {$x0 > $bx1 ? $x0 - $bx1 : $bx0 - $x1}]
        expect [expr {$channel >= $meta_gap - $site_width}] \
            [format "%s leaves %.2f um before the pins of %s" $wrapper $channel $record]
    }

    # A soft blockage covers the strip before every pin edge.
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend blockages [box_um [$blockage getBBox]]
        }
    }
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        set strip [expr {[pin_side $macro] eq "east"
                         ? [list $x1 $y0 [expr {$x1 + $pin_keepout}] $y1]
                         : [list [expr {$x0 - $pin_keepout}] $y0 $x0 $y1]}]
        set covered 0
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            lassign $strip sx0 sy0 sx1 sy1
            if {$bx0 <= $sx0 + 0.01 && $bx1 >= $sx1 - 0.01 && $by0 <= $sy0 + 0.01 && $by1 >= $sy1 - 0.01} {
                set covered 1
            }
        }
        expect $covered "pin edge of [$macro getName] is kept for buffers"
    }
} else {
    expect [expr {abs($die_width / $die_height - $top_aspect) <= 0.1}] \
        [format "outline %.2f:1 against %.1f:1" [expr {$die_width / $die_height}] $top_aspect]
    set previous_x1 ""
    foreach north $north_row south $south_row {
        set upper [$block findInst $north]
        set lower [$block findInst $south]
        if {$upper eq "NULL" || $lower eq "NULL"} {
            expect 0 "slices $north and $south exist"
            continue
        }
        lassign [box_um [$upper getBBox]] ux0 uy0 ux1 uy1
        lassign [box_um [$lower getBBox]] lx0 ly0 lx1 ly1
        expect [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] \
            "$north is R0 and $south is MX ([$upper getOrient], [$lower getOrient])"
        expect [expr {abs($ux0 - $lx0) < 0.001}] "$north stands over $south"
        set spine [expr {$uy0 - $ly1}]
        expect [expr {$spine > 0 && $spine <= 12.0}] [format "spine between %s and %s is %.3f um" $north $south $spine]
        if {$previous_x1 ne ""} {
            set channel [expr {$ux0 - $previous_x1}]
            expect [expr {$channel > 0 && $channel <= 12.0}] [format "channel west of %s is %.3f um" $north $channel]
        }
        set previous_x1 $ux1
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [concat [list [[$box getTechLayer] getName]] [box_um $box]]
        }
    }
    return ""
}

proc edge_of {shape} {
    lassign $shape layer x0 y0 x1 y1
    if {$y0 <= $::die_y0 + 0.001} { return south }
    if {$y1 >= $::die_y1 - 0.001} { return north }
    if {$x0 <= $::die_x0 + 0.001} { return west }
    if {$x1 >= $::die_x1 - 0.001} { return east }
    return inside
}

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}

if {$design eq "rdv_slice"} {
    set order [concat [expand_ports $spine_pins_west] clk [expand_ports $spine_pins_east]]
    expect [expr {[llength $order] == [llength $signal_ports]}] \
        "pin order names every port ([llength $order] of [llength $signal_ports])"
    set wrong {}
    set last_x -1.0
    set out_of_order 0
    foreach name $order {
        set shape [pin_of $name]
        if {$shape eq "" || [edge_of $shape] ne "south" || [lindex $shape 0] ne $spine_pin_layer} {
            lappend wrong $name
            continue
        }
        set x [expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0}]
        if {$x <= $last_x} {
            incr out_of_order
        }
        set last_x $x
    }
    expect [expr {[llength $wrong] == 0}] "every pin on the spine edge on $spine_pin_layer ([lrange $wrong 0 4])"
    expect [expr {$out_of_order == 0}] "pins follow the written order west to east ($out_of_order out of place)"
    set clock [pin_of clk]
    set clock_x [expr {([lindex $clock 1] + [lindex $clock 3]) / 2.0}]
    expect [expr {abs($clock_x - $die_width / 2.0) <= 1.0}] [format "clk at %.3f, centre %.3f" $clock_x [expr {$die_width / 2.0}]]
} else {
    set west_strip_x1 [lindex [box_um [[$block findInst [lindex $north_row 0]] getBBox]] 0]
    set east_strip_x0 [lindex [box_um [[$block findInst [lindex $north_row end]] getBBox]] 2]
    set groups [list \
        west  $top_pins_west       $die_x0        $die_x1 \
        east  $top_pins_east       $die_x0        $die_x1 \
        north $top_pins_north_west $die_x0        $west_strip_x1 \
        north $top_pins_north_east $east_strip_x0 $die_x1]
    set named 1
    foreach {side names low high} $groups {
        set ports [expand_ports $names]
        incr named [llength $ports]
        set wrong {}
        set out_of_order 0
        set last -1.0
        foreach name $ports {
            set shape [pin_of $name]
            lassign $shape layer x0 y0 x1 y1
            if {$shape eq "" || [edge_of $shape] ne $side || $x0 < $low || $x1 > $high} {
                lappend wrong $name
                continue
            }
            set along [expr {$side eq "north" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
            if {$along <= $last} {
                incr out_of_order
            }
            set last $along
        }
        expect [expr {[llength $wrong] == 0 && $out_of_order == 0}] \
            "[lindex $names 0] group on the $side edge in order ([lrange $wrong 0 4], $out_of_order out of place)"
    }
    expect [expr {$named == [llength $signal_ports]}] "pin groups name every port ($named of [llength $signal_ports])"
    set clock [pin_of clk]
    set clock_x [expr {([lindex $clock 1] + [lindex $clock 3]) / 2.0}]
    expect [expr {[edge_of $clock] eq "north" && abs($clock_x - $die_width / 2.0) <= 2.0}] \
        [format "clk on the north edge at %.3f, centre %.3f" $clock_x [expr {$die_width / 2.0}]]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
proc limit_of {file key} {
    set text [read [set channel [open $file r]]]
    close $channel
    if {![regexp -line "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
        error "$key is missing from $file"
    }
    return $value
}

set limits_file $project_dir/signoff/$design.limits.toml
set top_layer    [limit_of $limits_file top_layer]
set supply_layer [limit_of $limits_file top_supply_layer]
expect [expr {$max_signal_layer eq $top_layer}] "routing stops at $max_signal_layer, the limit $top_layer"

proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
set high {}
set supply_wrong {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_layer} {
                    lappend supply_wrong "[$bterm getName] $layer"
                }
            } elseif {[layer_number $layer] > [layer_number $top_layer]} {
                lappend high [$bterm getName]
            }
        }
    }
}
expect [expr {[llength $high] == 0}] "no signal pin above $top_layer ([lrange $high 0 4])"
expect [expr {[llength $supply_wrong] == 0}] "supply pins on $supply_layer ([lrange [lsort -unique $supply_wrong] 0 4])"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The scan sinks that a net reaches through buffers and inverters: SI pins,
# slice scan inputs and scan output ports.  Repair may have split a flop's
# output with inverters, which only flips the chain's polarity there.
proc scan_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend sinks [list block $inst $pin]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $sinks
}

set planned {}
if {$design eq "rdv_slice"} {
    foreach chain $slice_chains {
        dict set planned $chain clk
    }
} else {
    for {set chain 0} {$chain < 16} {incr chain} {
        dict set planned $chain slice
    }
    foreach {chain domain} $top_chains {
        dict set planned $chain $domain
    }
}

set on_chain {}
dict for {chain domain} $planned {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        expect 0 "chain $chain has its input port"
        continue
    }
    set sinks [scan_sinks [$bterm getNet]]
    set length 0
    set domains {}
    set problem ""
    set last ""
    while {$problem eq ""} {
        if {[llength $sinks] != 1} {
            set problem "[llength $sinks] scan sinks after $length flops"
            break
        }
        set sink [lindex $sinks 0]
        switch [lindex $sink 0] {
            port {
                if {[lindex $sink 1] ne "scan_out\[$chain\]"} {
                    set problem "ends at [lindex $sink 1]"
                }
                break
            }
            block {
                set slice [lindex $sink 1]
                set expected [format "u_slice%d" [expr {$chain / 2}]]
                if {[$slice getName] ne $expected || [lindex $sink 2] ne "scan_in\[[expr {$chain % 2}]\]"} {
                    set problem "enters [$slice getName]/[lindex $sink 2]"
                    break
                }
                lappend domains slice
                set sinks [scan_sinks [[$slice findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]]
            }
            flop {
                set flop [lindex $sink 1]
                if {[dict exists $on_chain [$flop getName]]} {
                    set problem "passes [$flop getName] twice"
                    break
                }
                dict set on_chain [$flop getName] $chain
                if {[scan_excluded [$flop getName]]} {
                    set problem "holds synchronizer stage [$flop getName]"
                    break
                }
                lappend domains [clock_port_of [$flop findITerm CLK]]
                set last [$flop getName]
                incr length
                set output [[$flop findITerm QN] getNet]
                if {$output eq "NULL"} {
                    set problem "stops at [$flop getName]"
                    break
                }
                set sinks [scan_sinks $output]
            }
        }
    }
    set domains [lsort -unique $domains]
    expect [expr {$problem eq ""}] "chain $chain runs from scan_in to scan_out ($length flops) $problem"
    expect [expr {$domains eq [list [dict get $planned $chain]]}] \
        "chain $chain keeps to [dict get $planned $chain] ($domains)"
}

# Spare flops have every input tied low and stay off the chains.
set scan_flops 0
set stray {}
set spare_flops 0
set spare_chained {}
foreach cell $cells {
    if {[string match SDF* [[$cell getMaster] getName]]} {
        if {[string match spare_* [$cell getName]]} {
            incr spare_flops
            if {[dict exists $on_chain [$cell getName]]} {
                lappend spare_chained [$cell getName]
            }
            continue
        }
        incr scan_flops
        if {![dict exists $on_chain [$cell getName]]} {
            lappend stray [$cell getName]
        }
    }
}
expect [expr {$scan_flops > 0 && [llength $stray] == 0}] \
    "every one of $scan_flops scan flops is on a chain ([llength $stray] not)"
expect [expr {[llength $spare_chained] == 0}] \
    "no spare flop of $spare_flops is on a chain ([lrange $spare_chained 0 4])"

set plain {}
foreach cell $cells {
    set name [$cell getName]
    if {[regexp {^DFF} [[$cell getMaster] getName]] && ![scan_excluded $name]} {
        lappend plain $name
    }
}
expect [expr {[llength $plain] == 0}] "no plain flop outside the synchronizers ([lrange $plain 0 4])"

# scan_en reaches every SE pin, and the slices' enable pins, through buffers
# that each drive a bounded load.
set gates 0
set slices 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        incr gates
    } elseif {[$master isBlock] && [$inst findITerm $scan_enable_port] ne "NULL"} {
        incr slices
    }
}
set reached {flop 0 gate 0 slice 0}
set widest 0
set widest_net ""
set queue [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set loads 0
    foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            dict incr reached flop
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            dict incr reached gate
        } elseif {[[$inst getMaster] isBlock]} {
            dict incr reached slice
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$current getName]
    }
}
expect [expr {[dict get $reached flop] == $scan_flops && [dict get $reached gate] == $gates
              && [dict get $reached slice] == $slices}] \
    "scan_en reaches every scan flop, clock gate and slice through buffers ($reached)"
expect [expr {$widest <= $scan_fanout}] "scan_en nets drive at most $scan_fanout loads ($widest on $widest_net)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$checks checks, $failures failed"
if {$failures > 0} {
    exit 1
}
