# ============================================================================
# settings.tcl
# Layout settings of pcs_top by stage
# ============================================================================

set top_module             pcs_top
set thread_count           6
set lib_dir                $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir                $::env(PLATFORM_DIR)/lef
set vt_flavours            $::env(FLOW_VTS)
# The spares' flavours join those of synthesis in every layout stage.
foreach vt $::env(SPARE_VTS) {
    if {$vt ni $vt_flavours} { lappend vt_flavours $vt }
}
set macro_masters          {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}

# ============================================================================
# Floorplan
# ============================================================================

set target_utilization     0.56
set utilization_tolerance  0.01
# Cell area added after synthesis, as a share: port buffers, the scan enable
# trees and repair add about 4 % up to placement, and the gated clock trees
# with hold and electrical repair another 5.4 % up to the routed layout.
# 6 % keeps both the placed and the routed layout within the tolerance.
set placement_growth       0.06
set die_aspect             1.5
set die_aspect_tolerance   0.002
set slvt_share_most        0.25
set core_margin            2.16
set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25
set macro_halo             1.08
set channel_least          6.0

# Free sites kept for the late change around the run former's class, window
# and decision registers
set eco_room_registers     {^u_run_former\.(class|state|decide)_}
set eco_room_margin        5.0
set eco_room_least         0.08

# South row, west to east. Each macro is followed by a channel that its pins
# face, or by the back of the next macro.
set macro_row {
    u_elev_table   MY  channel
    u_azim_table   R0  abut
    u_buf_a0       MY  channel
    u_buf_b0       R0  abut
    u_buf_a1       MY  channel
    u_buf_b1       R0  abut
    u_buf_a2       MY  channel
    u_buf_b2       R0  abut
    u_buf_a3       MY  channel
    u_buf_b3       R0  abut
    u_desc_table   MY  channel
}

# Logic band macros, placed by the distances from the core's east edge to the
# macro's east edge and from the top of the row to the macro's south edge.
set band_macros {
    u_ring_state   R0  44.0  8.0
    u_equiv_table  R0  24.0  8.0
}

set pin_order_file         [file join [file dirname [info script]] pin_order.cfg]
set pin_layer_north        M5
set pin_layer_side         M4
set pin_corner_keepout     10.0

# ============================================================================
# Power grid
# ============================================================================

set rail_width             0.018
set m5_strap_width         0.12
set m5_strap_pitch         5.4
set m6_strap_width         0.288
set m6_strap_pitch         5.4
set m7_strap_width         0.544
set m7_strap_pitch         10.8
set macro_m5_pitch         2.16
set macro_grid_halo        0.54
set m6_m7_cut_pitch        {0.34 0.08}

# ============================================================================
# Scan
# ============================================================================

set scan_twins {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
}
set scan_chain_file        [file join [file dirname [info script]] .. constraints pcs_scan_chains.tcl]
set scan_band_height       10.0
set scan_enable_group      24
set scan_gate_slices       8
set scan_gate_group        12
set scan_trunks_a_branch   4
set scan_buffer_leaf       BUFx4_ASAP7_75t_R
set scan_buffer_trunk      BUFx12f_ASAP7_75t_R
set chain_spread           2
set chain_excess           0.10

# ============================================================================
# Placement
# ============================================================================

set place_density          0.62
set place_seed             1
set signal_layers          M2-M7
set clock_layers           M4-M7
set port_buffer            BUFx4_ASAP7_75t_R

# Flops without a scan twin, latches and the platform's congestion set.
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}
# The base's own stages never take the spares' flavours.
set base_dont_use          [concat $dont_use_cells [lmap vt $::env(SPARE_VTS) { string cat "*_ASAP7_75t_" $vt }]]

# ============================================================================
# Spare cells
# ============================================================================

set spare_prefix           spare_
set spare_group_cells      12
set spare_tie_inputs       24
set spare_grid_pitch       30.0
set spare_grid_search      6.0
set spare_density_bin      3.0
set spare_logic_reach      15.0

# Clusters beside the late change: name, the registers that they spread over
# and their mix. Each is twice the cells that the late change of release 2.0
# added there. The window reserve holds its SLVT adder chain with four to
# spare and twice its gates.
set spare_near_clusters {
    window {^u_run_former\.(class_range|decide_match)} {
        FAx1_ASAP7_75t_SL 36  NAND2x2_ASAP7_75t_SL 4  AND2x4_ASAP7_75t_SL 2  INVx1_ASAP7_75t_SL 8
    }
    run_former {^u_run_former\.(class_range|run_break)} {
        SDFHx1_ASAP7_75t_R 40   INVx1_ASAP7_75t_R 32    BUFx2_ASAP7_75t_R 16    NOR2x1_ASAP7_75t_R 30
        AO21x1_ASAP7_75t_SL 38  AO22x1_ASAP7_75t_SL 24  AO221x1_ASAP7_75t_SL 14 AO222x2_ASAP7_75t_SL 10
        AO332x1_ASAP7_75t_SL 8  AO32x1_ASAP7_75t_SL 6   AND2x2_ASAP7_75t_SL 6   OA331x1_ASAP7_75t_SL 4
        AO22x2_ASAP7_75t_SL 2   AO331x1_ASAP7_75t_SL 2  OR2x2_ASAP7_75t_SL 2    AND2x2_ASAP7_75t_L 14
        AO22x1_ASAP7_75t_L 4    AND3x1_ASAP7_75t_L 2    OA331x1_ASAP7_75t_L 2   AO221x1_ASAP7_75t_L 2
        AND2x2_ASAP7_75t_R 6    OAI22x1_ASAP7_75t_R 8   HB1xp67_ASAP7_75t_R 8
    }
    configuration {^u_(ahb_regs\.config_q|cdc\.(commit_data|cfg_shadow))\\?\[(49[0-9]|50[0-4])\\?\]} {
        SDFHx4_ASAP7_75t_R 8    SDFHx1_ASAP7_75t_R 16   AO21x1_ASAP7_75t_R 8    AO221x1_ASAP7_75t_R 8
        AND5x1_ASAP7_75t_R 4    AND2x2_ASAP7_75t_R 2    NOR2x1_ASAP7_75t_R 2    INVx1_ASAP7_75t_R 6
        INVx1_ASAP7_75t_SL 4    BUFx2_ASAP7_75t_R 32    BUFx4_ASAP7_75t_R 2     HB1xp67_ASAP7_75t_R 8
    }
    sequencer {^u_sector_seq\.bank_cfg\\?\[[01]\\?\]\\?\[(49[0-9]|50[0-4])\\?\]} {
        SDFHx1_ASAP7_75t_R 16   NAND2x1_ASAP7_75t_R 8   INVx1_ASAP7_75t_R 6     BUFx2_ASAP7_75t_R 8
        HB1xp67_ASAP7_75t_R 8
    }
}

# Mix of each grid cluster over the logic band and of each channel mouth
set spare_grid_mix {
    SDFHx1_ASAP7_75t_R 3   FAx1_ASAP7_75t_R 1     NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2    BUFx2_ASAP7_75t_R 2    AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1   AO22x1_ASAP7_75t_R 1   AO221x1_ASAP7_75t_R 1  XOR2x1_ASAP7_75t_R 1
    AND2x2_ASAP7_75t_R 1   HB1xp67_ASAP7_75t_R 1
}
set spare_mouth_mix {
    SDFHx1_ASAP7_75t_R 1   NAND2x1_ASAP7_75t_R 1  NOR2x1_ASAP7_75t_R 1   AO22x1_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 2    BUFx2_ASAP7_75t_R 2    HB1xp67_ASAP7_75t_R 2
}
set spare_tie_low          TIELOx1_ASAP7_75t_R
set spare_tie_high         TIEHIx1_ASAP7_75t_R

# ============================================================================
# Placement repair
# ============================================================================

set place_setup_margin     10.0

# Buffers of ports that carry no functional path. Functional repair would
# take them out, and sign-off wants a buffer at every port.
set port_buffers_kept      {scan_in_*_buffer* test_mode_buffer*}

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew         30.0

# Slew that the leaves aim at, as 4/5 of this at SS. Each tighter aim adds
# buffers and levels: 37.5 ps gave 311 ps of insertion, and 45 ps gave 306.9 ps
# on the die with spares. At 55 ps the worst clock pin sees 42.5 ps at TT,
# against sign-off's clock slew limit of 60 ps.
set clock_max_slew         55.0

# The most sinks that a leaf of the tree drives, and the gate for a gate
# with more than that behind it
set clock_leaf_sinks       64
set clock_gate_large       ICGx4_ASAP7_75t_L

# Tree targets at SS, for every register of a clock: skew within 5 % of the
# core period, insertion within a quarter of it for the chip's tree to match.
set clock_skew_most        60.0
set clock_insertion_most   300.0

# Macro clock pins hang from a tree net that brings them ahead of the
# registers' mean arrival at SS by the window below. Branches within the
# margin of its edges are hung again after repair.
set macro_lead_least       40.0
set macro_lead_most        80.0
set macro_lead_margin      10.0
set macro_tap_buffers      {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set macro_tap_gates        {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set macro_branch_buffers   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set mean_sample            200

# Branch trials: the nets within reach, ranked by an estimate of the branch
# in ps and ps/um, the best few tried, the places of the first cell as
# shares of the way to the macro, and the price of a ps added to the tree
# under the tap
set branch_reach           250.0
set branch_delay           50.0
# A clock gate as the branch's first cell takes about 20 ps more than a
# buffer, and the nets ranked without it left the sector buffer macros'
# leads at 39 to 57 ps after routing.
set branch_gate_delay      70.0
set branch_wire_delay      0.3
set branch_trials          6
# The first cell stands beside the tree net's driver, so the branch's long
# wire hangs on its own output. Halfway to the macro, the wire slowed a
# tree net by 88 ps and the registers under it came out at 304 ps.
set branch_tap_shares      {0.0}
set branch_load_weight     3.0

# Registers on port paths stay within this share of the period, or this
# many ps, of their clock's mean arrival.
set clock_port_share       0.05
set clock_port_least       30.0

set cts_setup_margin       10.0
set hold_margin            10.0

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks that global routing leaves to the router.
# M5 to M7 carry no cell pins, so they keep less in hand.
set route_layer_adjustments {M2-M4 0.25 M5-M7 0.15}
set route_setup_margin     5.0
set route_bottom_layer     M2
set route_top_layer        M7
set route_iterations       64
set route_seed             1

# Plain fillers, the widest first, in both flavours, because a gap's filler
# must match the implant of the cells beside it.
set filler_cells           [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# ============================================================================
# Timing
# ============================================================================

set report_path_count      20

# Setup margin at SS that the base keeps on the run-break paths for the late
# change
set run_break_slack_least  100.0
