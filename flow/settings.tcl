# ============================================================================
# settings.tcl  Layout settings of both levels by stage
# ============================================================================

set design       $::env(DESIGN)
set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Each of these may be moved by an environment variable of the same name.
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set build_dir [setting_from_env BUILD_DIR $project_dir/build/$design]
set view_dir  [setting_from_env VIEW_DIR  $project_dir/build/view]
set netlist   [setting_from_env NETLIST   $build_dir/synth/synth.v]
set sdc_file  [setting_from_env SDC_FILE  $project_dir/constraints/$design.func.sdc]
set slice_lef [setting_from_env SLICE_LEF $project_dir/build/rdv_slice/rdv_slice.lef]
set slice_lib [setting_from_env SLICE_LIB $project_dir/build/rdv_slice/rdv_slice_SS.lib]

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The view lists the technology, cell and macro LEFs in reading order.
set lef_list      $view_dir/lef.list
set timing_corner [setting_from_env TIMING_CORNER SS]
set rc_script     $platform_dir/setRC.tcl

# Cells off the approved list, barred should a view still hold them
set dont_use_cells {
    *xp*_ASAP7_75t_*   *x1p*_ASAP7_75t_*
    DFF*_ASAP7_75t_SL  SDF*_ASAP7_75t_SL  ICG*_ASAP7_75t_SL
    DHL*_ASAP7_75t_SL  DLL*_ASAP7_75t_SL
}
set port_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set m4_pitch      0.048
set m5_pitch      0.048
set grid_x        0.432                   ;# common multiple of site and M5 pitch
set core_margin_x 0.864
set core_margin_y 1.080
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set macro_row_halo {1.08 0.54}            ;# rows cut around every macro, x and y

# Slice
set slice_utilization     54.0            ;# %, scan flops, taps and macros over the core
set utilization_tolerance 2.0             ;# points either side, once placed
set slice_aspect          1.08            ;# width over height, the record banks standing
set slice_min_height      88.0            ;# record bank and a 4 um spine-edge band
# Both grades are a drop-in for release 1.0, whose top floorplan, pins and
# bumps rest on this slice outline, so the outline is fixed at release
# 1.0's; the utilization target above is then checked, not applied.
set slice_die             {101.520 94.500} ;# um, width and height
set record_master         fakeram_256x128
set meta_master           fakeram7_256x32
set record_instances      {u_rec_bank0 u_rec_bank1}
set meta_instances        {u_meta_bank0 u_meta_bank1}
set meta_gap              10.0            ;# record pin edge to metadata back
set pin_keepout           3.0             ;# soft blockage before every SRAM pin edge
set spine_pin_layer       M5
set spine_pin_size        {0.024 0.240}
set spine_pin_span        0.62            ;# share of the spine edge given to pins, between the record banks

# Spine-edge pin order, west to east, with clk between the two groups
set spine_pins_west {
    evt_valid evt_data rst_n cfg_scan_enable cfg_timeout cfg_path_mask
    cfg_retry_limit scan_en scan_in[0] scan_out[0]
}
set spine_pins_east {
    scan_in[1] scan_out[1] init_done sweep_done bubble rtx_grant rtx_req
    rtx_valid rtx_data sts_valid sts_data
}

# Top
set top_aspect      2.4
set spine_channel   12.0
set column_channel  10.0
set min_strip       22.0                  ;# 108 north pins of the east strip, every fourth M5 track
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set north_row       {u_slice0 u_slice1 u_slice2 u_slice3}
set south_row       {u_slice4 u_slice5 u_slice6 u_slice7}
set top_pin_size_v  {0.024 0.240}
set top_pin_size_h  {0.240 0.024}
set event_pin_span  80.0                  ;# west and east pins about the spine

# Top pin groups in their written order, south to north or west to east
set top_pins_west       {evt_valid evt_data evt_ready}
set top_pins_east       {sts_valid sts_data rtx_valid rtx_data rtx_ready}
set top_pins_north_west {rst_n scan_mode scan_en scan_in scan_out}
set top_pins_north_east {
    clk_axi rst_axi_n
    axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
    axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
    axi_rvalid axi_rready axi_rdata axi_rresp
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
#                   width  spacing pitch   offset
set m5_strap       {0.120  0.072   2.160   0.540}
set m6_strap       {0.288  0.096   4.320   1.080}
set m7_strap       {0.544  0.160  10.800   2.000}
set m8_strap       {1.600  1.000  10.800   2.000}
set m9_strap       {1.600  1.000  10.800   4.000}
set rail_width     0.018
set m6_m7_cut      0.078                  ;# V6 cuts 46 nm apart, as the deck wants
set m8_m9_cut      0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_swap_map {
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
}
set scan_exclude      {u_core_reset[./]* u_axi_reset[./]*}   ;# reset synchronizers
set scan_enable_port  scan_en
set scan_fanout       24                  ;# loads of one buffer of the enable tree
set scan_leaf_buffer  BUFx4_ASAP7_75t_R
set scan_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_port_buffer  BUFx4_ASAP7_75t_R

# Slice chains 0 and 1 split the flops west and east.  Top chains 0 to 15
# pass through the slices; 16 and 17 take the clk flops, 18 the clk_axi ones.
set slice_chains {0 1}
set top_chains   {16 clk 17 clk 18 clk_axi}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set min_signal_layer  M2
set max_signal_layer  [expr {$design eq "rdv_top" ? "M7" : "M6"}]
set min_clock_layer   M4
set layer_adjustment  0.25
set place_density     0.62
set placement_padding 1                   ;# sites either side in global placement
# Repair aims 40 ps past the clock: at 1.0 GHz the slice's view must give
# a minimum period of 1,000 ps at SS without the reconvergence credit of
# about 15 ps that its own run takes, and keep 15 ps of its own slack
# (specification 5.6). With 0 the slice signed off at +16 ps (run R24).
set setup_margin      40.0                ;# ps
set repair_max_util   [expr {$design eq "rdv_top" ? 95 : 80}]   ;# slices fill most of the top
set placed_wns_target -0.055
# Sign-off's extraction read up to 4% more slew than the flow's on the
# routed top at 1.0 GHz (run R25, an INVx1 into six loads at 332 ps
# against 320), so placement repairs slew and load with this much in hand.
set slew_margin       10                  ;# % of each slew and capacitance limit
set mode_ports        {scan_mode scan_en} ;# held by case analysis in the functional mode              ;# ns, slow corner, ideal clocks

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_kinds {
    inv  INVx2_ASAP7_75t_R
    buf  BUFx4f_ASAP7_75t_R
    nand NAND2x1_ASAP7_75t_R
    nor  NOR2x1_ASAP7_75t_R
    and  AND2x2_ASAP7_75t_R
    or   OR2x2_ASAP7_75t_R
    aoi  AOI22x1_ASAP7_75t_R
    oai  OAI22x1_ASAP7_75t_R
    xor  XOR2x1_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
    tie  TIELOx1_ASAP7_75t_R
}
set spare_rows {
    {flop xor aoi oai}
    {inv inv buf buf nand nand nor nor and or tie}
}
set spare_pitch [expr {$design eq "rdv_top" ? 50.0 : 33.0}]   ;# um, slice grid or top spine
set spare_reach 25.0                                         ;# um, register to its nearest cluster

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_wire_layer  M5                  ;# tree wires are estimated as M5, not at the platform's 51 ohm/um
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer   BUFx12f_ASAP7_75t_L
set cts_sink_slew     60                  ;# ps at SS, the clock-pin slew limit
set cts_tree_slew     30                  ;# ps, keeps the 111 um trunk branches under 60 once routed
set cts_max_skew      30                  ;# ps, port registers within 30 ps of the mean
set cts_buffer_distance 60                ;# um, the top's trunk branches run 111 um along the spine

# Top: the slices' clock pins are sinks with the tree delay of their model.
# clk_axi is delayed at its root to the clk registers of the east strip.
set leader_clock      clk
set follower_clock    clk_axi
set delay_buffer      BUFx4_ASAP7_75t_L
set delay_faster_twins {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL}
set delay_trim_target 3.0                 ;# ps, the chain's aim at the worse corner
set delay_limit       24                  ;# buffers at most in the delay chain
# Placement estimates read both trees later than extraction of the routed
# top does, so the chain aims at the extracted arrivals.  Each excess is
# the mean over three routed tops of commit b0505fa and its chain trials,
# of the estimate against the crossing registers' extracted mean: clk
# 14.2 ps at SS and 7.7 ps at FF, clk_axi 3.0 and 1.7 ps.
set leader_estimate_excess   {SS 14.2 FF 7.7}
set follower_estimate_excess {SS 3.0 FF 1.7}
set unbudgeted_ports  {rst_n rst_axi_n scan_mode scan_en}   ;# bounds or case analysis, no budget

# Top reset net (reset_net.tcl): RVT repeaters at steps of at most the
# distance of the cross-die budget's repeated stage (specification 5.5)
set reset_net           rst_n
set reset_repeater      BUFx6f_ASAP7_75t_R
set reset_repeater_step 112.0             ;# um

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set repair_corners    {SS FF}
set setup_corner      SS
set hold_corner       FF
# Flat timing references the top's port budgets to the mean clock arrival
# over every register, slices included, about 22 ps at FF ahead of the
# top's own registers that sign-off uses, so the top repairs hold with more.
# The slice's input ports read about 8 ps worse at sign-off than here, whose
# reference arrival is taken late: at 1.0 GHz a 15 ps margin left +1.7 ps
# on evt_data (run R24), so the slice takes the top's margin too.
set hold_margin       22                  ;# ps, blocks read 4 to 6 ps worse flat
set scan_in_hold_credit 12                 ;# ps, slice scan inputs only (load.tcl)
set hold_buffer_limit 10.0                ;# % of cell area

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set antenna_margin    10                  ;# % below the allowed ratios
set repair_limit_nets_only [expr {$design eq "rdv_top"}]   ;# global-route repair of broken nets alone
# The top's spine is too dense for long M2 runs: the router left such guides
# over the die's north edge, up to 230 um round.  Global routes keep them
# off M2 there.
set route_layer_adjustments [expr {$design eq "rdv_top" ? {M2 0.65} : {}}]
set route_end_iter    64
set rc_rules          $platform_dir/rcx_patterns.rules
set supply_layer_rc   {M8 8.4e-3 M9 8.9e-3}   ;# kohm/um, the platform leaves M8 and M9 without

# Decap where it fits, plain fillers in the rest.  The rows hold the implant
# of their neighbours, so every flavor needs its own fill.
set fill_cells {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# The top is built on the routed slice, timed on its extracted wires; an
# earlier stage lets the top start before the slice is routed.
set abstract_stage [setting_from_env ABSTRACT_STAGE final]
