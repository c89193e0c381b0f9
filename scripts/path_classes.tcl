# ============================================================================
# path_classes.tcl  Worst setup slack of each path class of a routed level
# ============================================================================
# Usage: DESIGN=rdv_slice|rdv_top [GRADE=1ghz] [CLASS_SET=ports] [BUILD_DIR=...]
#        [SDC_FILE=...] place-and-route -exit scripts/path_classes.tcl
# Times the level's routed database with its extracted wires at SS under the
# grade's functional constraints, and prints one line a class:
#   class NAME slack PS endpoints N from START to END
# A class that matches no path prints slack "none".  The top is timed on the
# slice's view, so slice ports are seen from the top's side there.
# CLASS_SET=ports gives instead one class for each group of slice pins: at
# the slice from or to its ports, at the top through the pins of all eight
# slices.  The slice's port budgets for a grade are derived from these
# (specification 5.6).

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set ::clock_tree_built 1
read_db $build_dir/final.odb
read_timing_views
read_constraints
set spef $build_dir/final.spef
if {![file exists $spef]} {
    error "extracted parasitics $spef are missing"
}
read_spef $spef

proc cell_pins {pattern pins} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        foreach pin $pins {
            set found [concat $found [get_pins -quiet [get_full_name $cell]/$pin]]
        }
    }
    return $found
}

proc report_class {name args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        puts [format "class %-22s slack none" $name]
        return
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    puts [format "class %-22s slack %8.1f endpoints %5d from %s to %s" $name [get_property $worst slack] \
              [llength $paths] [get_full_name [get_property $worst startpoint]] \
              [get_full_name [get_property $worst endpoint]]]
}

set port_groups {
    evt        {evt_valid evt_data*}                in
    cfg        {cfg_*}                              in
    rtx_grant  {rtx_grant}                          in
    rst_n      {rst_n}                              in
    scan_in    {scan_en scan_in*}                   in
    sts        {sts_valid sts_data*}                out
    rtx_out    {rtx_req rtx_valid rtx_data*}        out
    bubble     {bubble}                             out
    init_done  {init_done}                          out
    sweep_done {sweep_done}                         out
    scan_out   {scan_out*}                          out
}
if {[setting_from_env CLASS_SET paths] eq "ports"} {
    foreach {name pins direction} $port_groups {
        if {$design eq "rdv_slice"} {
            set ports [get_ports $pins]
            if {$direction eq "in"} {
                report_class port_$name -from $ports
            } else {
                report_class port_$name -to $ports
            }
        } else {
            set found {}
            foreach pin $pins {
                set found [concat $found [get_pins -quiet u_slice*/$pin]]
            }
            report_class port_$name -through $found
        }
    }
    exit 0
}

set registers [all_registers -edge_triggered]
set data_pins {D SI}
set gate_enables [cell_pins * ENA]
if {$design eq "rdv_slice"} {
    set rams      [get_cells {u_rec_bank*.u_ram u_meta_bank*.u_ram}]
    set ram_out   [get_pins -quiet -of_objects $rams -filter "direction == output"]
    set ram_in    [get_pins -quiet -of_objects $rams -filter "direction == input"]
    set ram_in    [lsearch -all -inline -not -glob [lmap pin $ram_in {get_full_name $pin}] */clk]
    report_class merge_registers -to [cell_pins u_pipe.m_* $data_pins]
    report_class sram_read       -from $ram_out
    report_class sram_address_data -to [get_pins $ram_in]
    report_class clock_gate_enables -to $gate_enables
    report_class scanner_buffer  -to [concat [cell_pins u_scanner.* $data_pins] [cell_pins u_buffer.* $data_pins]]
    report_class inputs_evt_cfg  -from [get_ports {evt_valid evt_data* cfg_*}]
    report_class inputs_grant_reset -from [get_ports {rtx_grant rst_n}]
    report_class inputs_scan     -from [get_ports {scan_en scan_in*}]
    report_class outputs         -to [get_ports {sts_* rtx_req rtx_valid rtx_data* bubble init_done sweep_done}]
    report_class outputs_scan    -to [get_ports scan_out*]
} else {
    set slices [get_cells u_slice*]
    set slice_in  [get_pins -of_objects $slices -filter "direction == input"]
    set slice_out [get_pins -of_objects $slices -filter "direction == output"]
    proc slice_pins {names} {
        set found {}
        foreach name $names {
            set found [concat $found [get_pins -quiet u_slice*/$name]]
        }
        return $found
    }
    report_class distributor_fanout -from [cell_pins u_distributor.* {CLK}] -to [slice_pins {evt_valid evt_data*}]
    report_class configuration   -to [slice_pins cfg_*]
    report_class grant_reset_to_slices -to [slice_pins {rtx_grant rst_n}]
    report_class scan_to_slices  -to [slice_pins {scan_en scan_in*}]
    report_class gather_egress   -from [slice_pins {sts_* rtx_req rtx_valid rtx_data* bubble init_done sweep_done}]
    report_class egress_ports    -through [get_ports {rtx_ready sts_* rtx_valid rtx_data*}]
    report_class west_port       -through [get_ports {evt_valid evt_data* evt_ready}]
    report_class axi             -to [concat [cell_pins u_axi_slave.* $data_pins] [get_ports axi_*]]
    report_class counters        -to [cell_pins u_counters.* $data_pins]
    report_class clock_gate_enables -to $gate_enables
    report_class reset_bound     -from [get_ports {rst_n rst_axi_n}]
}
