# ============================================================================
# eco2_route.tcl  Routing of the eco2 changed nets, all else held
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set eco_bottom $::env(ECO_BOTTOM_LAYER)
set eco_top    $::env(ECO_TOP_LAYER)

# The router cannot hold a routed net, so this session reads the patched
# layout from its DEF, makes every other routed net special with its wires
# as fixed shapes, and routes only the changed nets.  Their wiring is then
# spliced into the patched DEF.
read_physical_views
read_def $build_dir/connect.def
set block [ord::get_db_block]

set changed [dict create]
set channel [open $build_dir/changed_nets.txt]
foreach line [split [read $channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        dict set changed $line 1
    }
}
close $channel

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "changed net [$net getName] still has wiring"
        }
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            # The shape is the via's box; its origin lies off the box's corner
            # by the via's own box
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "held nets $held with $shapes shapes; nets to route [dict size $changed]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $eco_bottom-$eco_top
global_route -verbose
set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/eco2_route_drc.rpt -droute_end_iter $route_end_iter \
    -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top -verbose 1
set violations 0
if {[file exists $report_dir/eco2_route_drc.rpt]} {
    set channel [open $report_dir/eco2_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "router violations: $violations"
foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "changed net $name has no wiring after routing"
    }
}
write_def $build_dir/route.def
if {$violations > 0} {
    error "the changed nets route with $violations violations"
}
