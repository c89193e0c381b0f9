# ============================================================================
# scan_stitch.tcl  Scan chains by location and the scan_en tree
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage global_place

set block        [ord::get_db_block]
set scan_buffers {}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc new_buffer {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::scan_buffers $inst
    return $inst
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The net that a scan input reaches inside, past its port buffer if one stands there
proc input_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port_name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            set output [$buffer findITerm Y]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create [ord::get_db_block] [plain_name $port_name]_buffered]
            }
            return [$output getNet]
        }
    }

    # Ports under case analysis get no buffer from the port step.
    set box [$bterm getBBox]
    set buffer [new_buffer $::scan_port_buffer [plain_name $port_name]_buffer \
                    [microns [$box xMin]] [microns [$box yMin]]]
    set inside [odb::dbNet_create [ord::get_db_block] [plain_name $port_name]_buffered]
    foreach load $loads {
        $load disconnect
        $load connect $inside
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
    return $inside
}

# The port that feeds a net through buffers, if any
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Hands a scan output port to the net of the chain's last flop.  The port
# keeps a buffer of its own; whatever tied it low before goes.
proc join_output {port_name chain_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set net    [$bterm getNet]
    set buffer NULL
    for {set source $net} {$source ne "NULL"} {} {
        if {$source eq $chain_net} {
            return
        }
        set driver [driver_of $source]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set input  [$buffer findITerm A]
            set old    [$input getNet]
            $input disconnect
            remove_if_dangling $old
        }
    }
    if {$buffer eq "NULL"} {
        if {$net ne "NULL"} {
            $bterm disconnect
            remove_if_dangling $net
        }
        set net [odb::dbNet_create $block [plain_name $port_name]_port]
        $bterm connect $net
        set box [$bterm getBBox]
        set buffer [new_buffer $::scan_port_buffer [plain_name $port_name]_buffer \
                        [microns [$box xMin]] [microns [$box yMin]]]
        [$buffer findITerm Y] connect $net
    }
    [$buffer findITerm A] connect $chain_net
}

# Removes what drove a net that no longer has loads: a tie, or buffers and
# inverters back to one.
proc remove_if_dangling {net} {
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        remove_if_dangling $input
    } else {
        error "[$net getName] was driven by [$inst getName] ($master), not by a tie or buffer"
    }
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
set flops_by_domain {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port_of [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "[$inst getName] has no clock"
    }
    dict lappend flops_by_domain $domain $inst
}
dict for {domain flops} $flops_by_domain {
    puts "scan flops on $domain: [llength $flops]"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Orders flops in columns, up one and down the next, so that a chain that
# starts at the spine edge also ends there.
proc serpentine {flops column_count} {
    set placed {}
    foreach inst $flops {
        lappend placed [concat [list $inst] [centre_of $inst]]
    }
    set placed [lsort -real -index 1 $placed]
    set per_column [expr {int(ceil([llength $placed] / double($column_count)))}]
    set order {}
    for {set column 0} {$column < $column_count} {incr column} {
        set members [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
        foreach member [lsort -real $direction -index 2 $members] {
            lappend order [lindex $member 0]
        }
    }
    return $order
}

# Splits flops into parts of equal size, west to east.
proc split_west_east {flops parts} {
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst [lindex [centre_of $inst] 0]]
    }
    set placed [lsort -real -index 1 $placed]
    set size [expr {int(ceil([llength $placed] / double($parts)))}]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        set members {}
        foreach member [lrange $placed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
            lappend members [lindex $member 0]
        }
        lappend result $members
    }
    return $result
}

proc stitch_chain {chain flops} {
    set block [ord::get_db_block]

    # An even column count brings the chain back to the edge it started from.
    set column_count [expr {max(2, 2 * int(round(sqrt([llength $flops]) / 16.0)))}]
    set order [serpentine $flops $column_count]

    set previous [input_net "scan_in\[$chain\]"]
    foreach inst $order {
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        [$inst findITerm SI] connect $previous
        set previous [$output getNet]
    }
    join_output "scan_out\[$chain\]" $previous
    puts [format "chain %2d: %5d flops, from %s to %s" $chain [llength $order] \
              [[lindex $order 0] getName] [[lindex $order end] getName]]
    return $order
}

if {$design eq "rdv_slice"} {
    if {[dict size $flops_by_domain] != 1 || ![dict exists $flops_by_domain clk]} {
        error "slice scan flops must all be on clk: [dict keys $flops_by_domain]"
    }
    set halves [split_west_east [dict get $flops_by_domain clk] [llength $slice_chains]]
    foreach chain $slice_chains flops $halves {
        stitch_chain $chain $flops
    }
} else {
    # Chains 0 to 15 run through the slices, two a slice in their order.
    foreach name $slice_instances {
        set slice [$block findInst $name]
        set k [string range $name [string length u_slice] end]
        for {set j 0} {$j < 2} {incr j} {
            set chain [expr {2 * $k + $j}]
            set pin [$slice findITerm "scan_in\[$j\]"]
            if {[source_port [$pin getNet]] ne "scan_in\[$chain\]"} {
                set old [$pin getNet]
                if {$old ne "NULL"} {
                    $pin disconnect
                    remove_if_dangling $old
                }
                $pin connect [input_net "scan_in\[$chain\]"]
            }
            set output [$slice findITerm "scan_out\[$j\]"]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "${name}_scan_out_$j"]
            }
            join_output "scan_out\[$chain\]" [$output getNet]
        }
    }

    set chains_of_domain {}
    foreach {chain domain} $top_chains {
        dict lappend chains_of_domain $domain $chain
    }
    dict for {domain flops} $flops_by_domain {
        if {![dict exists $chains_of_domain $domain]} {
            error "no chain is planned for the flops on $domain"
        }
    }
    dict for {domain chains} $chains_of_domain {
        if {![dict exists $flops_by_domain $domain]} {
            error "no scan flop on $domain"
        }
        set parts [split_west_east [dict get $flops_by_domain $domain] [llength $chains]]
        foreach chain $chains flops $parts {
            stitch_chain $chain $flops
        }
    }
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Every SE pin joins the loads already on the enable (clock gates and, at the
# top, the slices).  Loads are halved along the longer side until a group
# fits one buffer, and the buffers are grouped again in the same way.
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$middle - 1}]] $size] \
                   [bisect [lrange $sorted $middle end] $size]]
}

set enable_net [input_net $scan_enable_port]

# Timing-driven placement may already have buffered the enable, which would
# leave one of its buffers driving more loads than the tree allows, so those
# buffers are taken out and their loads join the tree.
set dissolved 0
set found 1
while {$found} {
    set found 0
    foreach iterm [$enable_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $enable_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr dissolved
        set found 1
        break
    }
}
puts "scan_en: $dissolved placement buffers taken out"

set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set se [$inst findITerm SE]
        if {[$se getNet] eq "NULL"} {
            lappend loads $se
        }
    }
}
foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}

set items {}
foreach iterm $loads {
    lappend items [concat [list $iterm] [centre_of [$iterm getInst]]]
}
set level 0
set buffer_count 0
while {[llength $items] > $scan_fanout} {
    set master [expr {$level == 0 ? $scan_leaf_buffer : $scan_trunk_buffer}]
    set next {}
    set group_index 0
    foreach group [bisect $items $scan_fanout] {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set name "scan_en_tree_${level}_$group_index"
        set buffer [new_buffer $master $name $x $y]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr group_index
        incr buffer_count
    }
    set items $next
    incr level
}
foreach item $items {
    [lindex $item 0] connect $enable_net
}
puts "scan_en: [llength $loads] loads, $buffer_count buffers in $level levels"

# The enable is constant in each mode, so repair would take the tree for
# idle buffers and fold it up.
foreach buffer $scan_buffers {
    $buffer setDoNotTouch 1
}

global_connect

save_stage scan_stitch
