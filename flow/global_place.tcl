# ============================================================================
# global_place.tcl  Port buffers and timing-driven global placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage scan_swap

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# Every port that switches gets its own buffer; the scan ports get theirs
# when the chains are stitched.
buffer_ports -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left $placement_padding -pad_right $placement_padding

# Timing-driven placement may take a port buffer out again (an AXI address
# bit at the top), so every switching port without one gets it back here,
# held against the later repairs, which would take it out too.
# scan_en gets its tree when the chains are stitched, and scan_mode is
# static in every mode.
set skipped [concat [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}] {scan_en scan_mode}]
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skipped} {
        continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 0 || [lsearch -regexp $masters {^TIE}] >= 0} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set bare [expr {[llength [lsearch -all -inline -not -regexp $masters {^BUF}]] > 0}]
    } else {
        set driver [driver_of $net]
        set bare [expr {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]}]
    }
    if {$bare} {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
                        -buffer_name [plain_name [$bterm getName]]_port]
        set_dont_touch $buffer
        incr added
    }
}
puts "ports buffered by hand: $added"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage global_place
