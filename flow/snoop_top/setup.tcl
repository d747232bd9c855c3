# ============================================================================
# setup.tcl : snoop_top sizes, files and settings
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
foreach lib {platform stage floorplan scan spares} {
  source $flow_dir/lib/$lib.tcl
}
source $flow_dir/snoop_top/outline.tcl
source $flow_dir/snoop_top/corners.tcl

set block              snoop_top
set layout_dir         [flow_setting LAYOUT_DIR build/$block/layout]
set block_netlist      [flow_setting NETLIST build/$block/synth/$block.v]
set block_sdc          [flow_setting SDC constraints/$block.sdc]
set shift_sdc          constraints/${block}_shift.sdc
set slice_dir          [flow_setting SLICE_DIR build/snoop_slice/layout]

set xlate_macro        fakeregfile_64x64
set rob_macro          fakeregfile_128x64
set block_lef [list \
  $platform_dir/lef/$xlate_macro.lef \
  $platform_dir/lef/$rob_macro.lef \
  $slice_dir/snoop_slice.lef]
foreach corner {slow typical fast} {
  set block_liberty($corner) [list \
    $platform_dir/lib/NLDM/$xlate_macro.lib \
    $platform_dir/lib/NLDM/$rob_macro.lib \
    $slice_dir/snoop_slice_$corner.lib]
}

set_thread_count 4

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The slice size comes from its abstract and the top region from the top's
# own cells (outline.tcl). Origins step on 1.728 um, the least common
# multiple of the site width and the M3 to M7 track pitches, so that slice
# pins land on top tracks.
set grid_step          1.728
set core_margin        1.080
set channel_steps      3
set slice_count        4
set top_utilization    0.55

# The top's own M6 band. The reserved band is the middle third of the height.
set top_band_low       1.000
set top_band_high      4.000

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_x            7.992
set macro_gap          1.008
set macro_keepout      1.080
set second_macro_x     27.000

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

set trunk_buffer_cell  BUFx12f_ASAP7_75t_L
set scan_buffer_cell   BUFx4f_ASAP7_75t_R
set channel_cell_y     1.890

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_side     M4
set pin_layer_north    M5
set pin_spacing_tracks 4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_m5_width       0.600
set pdn_m5_pitch       2.700
set pdn_m6_width       0.288
set pdn_m6_pitch       5.400
set pdn_m6_offset      4.400
set pdn_m7_width       0.544
set pdn_m7_per_slice   44
set pdn_mesh_width     2.000
set pdn_m8_pitch       6.200
set pdn_m9_pitch       6.200
set pdn_v6_cut_pitch   0.078
set pdn_v8_cut_pitch   0.114
set bump_pitch         40.000
set bump_pad           16.000

# ----------------------------------------------------------------------------
# Routing and scan
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set route_adjustment   0.30
set route_threads      8
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set scan_chain_count   4
set scan_exclude       {*_sync.* u_reset_station*}
set scan_column_width  4.0
set lockup_cell        DLLx1_ASAP7_75t_R
set polarity_cell      INVx1_ASAP7_75t_R
set ahb_chain          4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set max_fanout         24

# Spare clusters take 2 % of the routed cell area, in the top region only.
# Repair and the tree add a fifth to the cells after placement, so the
# share is taken larger there. Each cluster is planned within 14 um of
# every register it serves, and its block of two rows stands as near there
# as the rows allow.
set spare_share        0.024
set spare_reach        14.0
set spare_search       15.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Tree plan (integration notes, clock trees). Without a skew bound the
# builder spent its timing effort on skew and took BUFx12f for every cell of
# the tree; the bound and the sink driver leave the large cells to the upper
# levels. The leaves aim at 4/5 of the sink limit, as the slice's do. Left
# unset, the aim is the libraries' 33.1 ps, which only BUFx12f meets over
# a cluster of 20 sinks.
set clock_root_cell    BUFx12f_ASAP7_75t_L
set clock_buffer_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sink_buffer  BUFx6f_ASAP7_75t_L
set clock_sink_slew    45
set clock_leaf_slew    36
set clock_cluster_size 20
set clock_max_skew     25
set macro_clock_buffer BUFx4_ASAP7_75t_R
set hold_margin        10
set shift_hold_margin  20

# The routed top is repaired below 3 ps of hold, because the sign-off
# timer read hold 0.8 ps lower than the layout tool's own (-0.4 ps at FF in
# shift mode against +0.4, run 056)
set eco_hold_target    3
set slice_hold_uncertainty 15
set credit_setup_uncertainty 207

# Decap beside the clock buffers, then the registers (um)
set decap_cells        {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set decap_clock_reach  3.0
set decap_register_reach 2.0
set decap_share        0.3
set decap_keep         0.432
# A gap keeps 35 % of its width free, in place of half, since with half the
# base's rows held less decap than release 1.2's (run 057)
set decap_keep_share   0.35

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

set picture_resolution 0.25

# ----------------------------------------------------------------------------
# Derived outline
# ----------------------------------------------------------------------------

# Sizes that the floorplan found, for the later stages and the checks
if {[file exists $layout_dir/outline.tcl]} {
  source $layout_dir/outline.tcl
}
