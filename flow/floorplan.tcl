# ============================================================================
# floorplan.tcl  Outline, macros, pins and taps of either level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------
proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Swappable flops are counted at their scan twin's size, so the swap after
# the floorplan does not lift the utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_swap_map $name] && ![scan_excluded [$inst getName]]} {
        set master [$db findMaster [dict get $scan_swap_map $name]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

set tap_width [microns [[$db findMaster $tap_master] getWidth]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
if {$design eq "rdv_slice"} {
    # Taps take one cell every tap distance, plus two end caps a row.
    set utilization [expr {$slice_utilization / 100.0}]
    set core_height $slice_min_height
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_width [expr {$core_height * $slice_aspect}]
        set tap_share  [expr {$tap_width * (1.0 / $tap_distance + 2.0 / $core_width)}]
        set core_need  [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
        set core_height [expr {max(sqrt($core_need / $slice_aspect), $slice_min_height)}]
    }
    set core_height [snap_up $core_height [expr {2 * $row_height}]]
    set core_width  [snap_up [expr {$core_need / $core_height}] $grid_x]
    if {[info exists slice_die] && [llength $slice_die] == 2} {
        puts [format "slice: the utilization target gives a core of %.3f x %.3f um" $core_width $core_height]
        lassign $slice_die fixed_width fixed_height
        set core_width  [expr {$fixed_width - 2 * $core_margin_x}]
        set core_height [expr {$fixed_height - 2 * $core_margin_y}]
        puts [format "slice: outline fixed at %.3f x %.3f um" $fixed_width $fixed_height]
    }
} else {
    set slice_master [$db findMaster rdv_slice]
    set slice_width  [microns [$slice_master getWidth]]
    set slice_height [microns [$slice_master getHeight]]

    # Slice pitch stays on the M5 track grid so that every copy's pins meet the top's tracks.
    set spine   [snap_down $spine_channel [expr {2 * $row_height}]]
    set channel [snap_down $column_channel $m5_pitch]
    set core_height [expr {2 * $slice_height + $spine}]
    set die_height  [expr {$core_height + 2 * $core_margin_y}]
    set die_width   [snap_up [expr {$top_aspect * $die_height}] $grid_x]
    set core_width  [expr {$die_width - 2 * $core_margin_x}]
    set strip       [snap_down [expr {($core_width - 4 * $slice_width - 3 * $channel) / 2.0}] $m5_pitch]
    set core_width  [expr {2 * $strip + 4 * $slice_width + 3 * $channel}]
    if {$strip < $min_strip} {
        error [format "strips of %.3f um leave no room for the top's logic" $strip]
    }
    puts [format "top: slice %.3f x %.3f, spine %.3f, channel %.3f, strips %.3f" \
              $slice_width $slice_height $spine $channel $strip]
}

set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
          $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc find_macro {wrapper master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [$inst getName]
        if {[string match "${wrapper}\[./\]*" $name] || $name eq $wrapper} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_block {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "placed %-24s %-4s at %9.3f %9.3f  to %9.3f %9.3f" [$inst getName] $orientation \
              [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Soft blockage: the global placer keeps its logic out, buffers may still go in.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

if {$design eq "rdv_slice"} {
    # Record banks stand on the west and east edges, flush with the north
    # edge, so that the south strip along the spine edge stays whole.  Their
    # pins (M4, one edge) face the centre: the west copy is mirrored.
    set record_width  [microns [[$db findMaster $record_master] getWidth]]
    set record_height [microns [[$db findMaster $record_master] getHeight]]
    set meta_width    [microns [[$db findMaster $meta_master] getWidth]]
    set meta_height   [microns [[$db findMaster $meta_master] getHeight]]

    # Macro origins sit on the M4 track pitch so that their pins meet tracks.
    set record_y [snap_down [expr {$core_y1 - $record_height}] $m4_pitch]
    set meta_y   [snap_down [expr {$core_y1 - $meta_height}] $m4_pitch]

    set record_west [find_macro [lindex $record_instances 0] $record_master]
    set record_east [find_macro [lindex $record_instances 1] $record_master]
    set meta_west   [find_macro [lindex $meta_instances 0] $meta_master]
    set meta_east   [find_macro [lindex $meta_instances 1] $meta_master]

    set record_west_x $core_x0
    set record_east_x [expr {$core_x1 - $record_width}]
    set meta_west_x   [snap_up [expr {$record_west_x + $record_width + $meta_gap}] $site_width]
    set meta_east_x   [expr {$core_x1 - $record_width - $meta_gap - $meta_width}]
    set meta_east_x   [snap_down $meta_east_x $site_width]

    place_block $record_west $record_west_x $record_y MY
    place_block $record_east $record_east_x $record_y R0
    place_block $meta_west   $meta_west_x   $meta_y   MY
    place_block $meta_east   $meta_east_x   $meta_y   R0

    # Pin edges: the channel between record and metadata bank, and a strip
    # before every pin edge, are left to hold and repair buffers.
    set record_west_pins [expr {$record_west_x + $record_width}]
    set record_east_pins $record_east_x
    soft_blockage $record_west_pins $record_y [expr {$record_west_pins + $pin_keepout}] $core_y1
    soft_blockage [expr {$record_east_pins - $pin_keepout}] $record_y $record_east_pins $core_y1
    soft_blockage $record_west_pins $meta_y $meta_west_x $core_y1
    soft_blockage [expr {$meta_east_x + $meta_width}] $meta_y $record_east_pins $core_y1

    set meta_west_pins [expr {$meta_west_x + $meta_width}]
    soft_blockage $meta_west_pins $meta_y [expr {$meta_west_pins + $pin_keepout}] $core_y1
    soft_blockage [expr {$meta_east_x - $pin_keepout}] $meta_y $meta_east_x $core_y1
} else {
    # Two rows of four slices about the spine; the south row is mirrored
    # about x, so that every slice has its pins on the spine edge.
    set north_y [expr {$core_y1 - $slice_height}]
    set south_y $core_y0
    set column 0
    foreach north $north_row south $south_row {
        set x [expr {$core_x0 + $strip + $column * ($slice_width + $channel)}]
        place_block [$block findInst $north] $x $north_y R0
        place_block [$block findInst $south] $x $south_y MX
        incr column
    }
    set spine_y0 [expr {$core_y0 + $slice_height}]
    set spine_y1 [expr {$core_y1 - $slice_height}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Spreads the ports evenly over the tracks; edge is south, north, west or east.
proc place_edge_pins {ports tracks edge layer size} {
    set count [llength $ports]
    set room  [llength $tracks]
    if {$room < $count} {
        error "$count pins on the $edge edge find only $room free tracks"
    }
    lassign [list [microns [[[ord::get_db_block] getDieArea] xMax]] \
                  [microns [[[ord::get_db_block] getDieArea] yMax]]] die_x die_y
    set depth [expr {max([lindex $size 0], [lindex $size 1]) / 2.0}]
    for {set i 0} {$i < $count} {incr i} {
        set slot [expr {$count == 1 ? $room / 2 : int(round($i * ($room - 1) / double($count - 1)))}]
        set along [lindex $tracks $slot]
        switch $edge {
            south { set location [list $along $depth] }
            north { set location [list $along [expr {$die_y - $depth}]] }
            west  { set location [list $depth $along] }
            east  { set location [list [expr {$die_x - $depth}] $along] }
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size
    }
}

if {$design eq "rdv_slice"} {
    # The spine edge is the south edge; pdn.tcl moves any pin that meets an
    # M5 strap of the grid onto the nearest free track.
    set centre [expr {$die_width / 2.0}]
    set half   [expr {$spine_pin_span * $die_width / 2.0}]
    set clock_x [lindex [free_tracks $centre [expr {$centre + 0.1}] {}] 0]
    place_pin -pin_name clk -layer $spine_pin_layer -pin_size $spine_pin_size \
        -location [list $clock_x [expr {[lindex $spine_pin_size 1] / 2.0}]]

    set west_ports [expand_ports $spine_pins_west]
    set east_ports [expand_ports $spine_pins_east]
    set west_tracks [free_tracks [expr {$centre - $half}] [expr {$clock_x - 0.5}] {}]
    set east_tracks [free_tracks [expr {$clock_x + 0.5}] [expr {$centre + $half}] {}]
    place_edge_pins $west_ports $west_tracks south $spine_pin_layer $spine_pin_size
    place_edge_pins $east_ports $east_tracks south $spine_pin_layer $spine_pin_size
} else {
    # Events enter on the west and leave on the east at the height of the
    # spine, where the ingress and egress sit.  The north edge takes scan and
    # the core reset over the west strip, the clock at the centre and the
    # AXI side over the east strip, where the register block sits.
    set spine_centre [expr {($spine_y0 + $spine_y1) / 2.0}]
    set event_low    [expr {$spine_centre - $event_pin_span / 2.0}]
    set event_high   [expr {$spine_centre + $event_pin_span / 2.0}]
    place_edge_pins [expand_ports $top_pins_west] [free_tracks $event_low $event_high {}] \
        west M4 $top_pin_size_h
    place_edge_pins [expand_ports $top_pins_east] [free_tracks $event_low $event_high {}] \
        east M4 $top_pin_size_h

    set centre  [expr {$die_width / 2.0}]
    set clock_x [lindex [free_tracks $centre [expr {$centre + 0.1}] {}] 0]
    place_pin -pin_name clk -layer M5 -pin_size $top_pin_size_v \
        -location [list $clock_x [expr {$die_height - [lindex $top_pin_size_v 1] / 2.0}]]

    set west_strip_x1 [expr {$core_x0 + $strip}]
    set east_strip_x0 [expr {$core_x1 - $strip}]
    place_edge_pins [expand_ports $top_pins_north_west] \
        [free_tracks [expr {$core_x0 + 1.0}] [expr {$west_strip_x1 - 1.0}] {}] north M5 $top_pin_size_v
    place_edge_pins [expand_ports $top_pins_north_east] \
        [free_tracks [expr {$east_strip_x0 + 1.0}] [expr {$core_x1 - 1.0}] {}] north M5 $top_pin_size_v
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
lassign $macro_row_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

save_stage floorplan
