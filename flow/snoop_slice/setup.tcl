# ============================================================================
# setup.tcl : snoop_slice sizes, files and settings
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
foreach lib {platform stage floorplan scan spares} {
  source $flow_dir/lib/$lib.tcl
}

set block                  snoop_slice
set layout_dir             [flow_setting LAYOUT_DIR build/$block/layout]
set block_netlist          [flow_setting NETLIST build/$block/synth/$block.v]
set block_sdc              [flow_setting SDC constraints/$block.sdc]

set way_macro              fakeram7_128x64
set block_lef              [list $platform_dir/lef/$way_macro.lef]
set block_liberty(slow)    [list $platform_dir/lib/NLDM/$way_macro.lib]
set block_liberty(fast)    $block_liberty(slow)
set block_liberty(typical) $block_liberty(slow)

set_thread_count 4

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width          74.304
set die_height         96.120
set core_margin        1.080

# Reserved fabric band (middle third) and the top's own M6 band
set band_low           32.040
set band_high          64.080
set top_band_low       1.000
set top_band_high      4.000

# ----------------------------------------------------------------------------
# Way macros
# ----------------------------------------------------------------------------

set macro_west_x       5.022
set macro_east_x       52.542
set macro_south_y      4.032
set macro_north_y      48.672
set macro_pair_gap     0.192
set macro_keepout      1.080

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_side     M4
set pin_layer_south    M5
set pin_track_step     2
set pin_band_clearance 0.500
set pin_width_south    0.024
set pin_strap_clearance 0.100

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_m5_width       0.408
set pdn_m5_pitch       2.700
set pdn_way_m5_width   0.504
set pdn_way_m5_pitch   1.728
set pdn_m6_width       0.288
set pdn_m6_spacing     0.288
set pdn_m6_pitch       5.600
set pdn_m6_offset      1.624

# The top feeds the M6 straps from M7 straps of its own, 10.8 um apart
set ir_supply          0.700
set ir_way_power       0.002
set ir_activity        0.1
set ir_feed_offset     5.400
set ir_feed_pitch      10.800
set ir_feed_size       0.544

# ----------------------------------------------------------------------------
# Routing and scan
# ----------------------------------------------------------------------------

set signal_layers      M2-M6
set clock_routing_layers M4-M6
set route_adjustment   0.25
set scan_chain_count   4
set scan_exclude       {*_sync.*}
set scan_column_width  4.0
set lockup_cell        DLLx1_ASAP7_75t_R
set polarity_cell      INVx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.55
set max_fanout         24
set port_buffer        BUFx2_ASAP7_75t_R

# Spare clusters take 2 % of the placed cell area, which keeps the slice
# at 52 % utilization. Each is planned within 14 um of every register it
# serves, and its block of two rows stands as near there as the rows allow.
set spare_share        0.02
set spare_reach        14.0
set spare_search       15.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, the tree's main layer
set clock_layer            M5
set clock_root_buffer      BUFx12_ASAP7_75t_R
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_sink_buffer      BUFx8_ASAP7_75t_R
set clock_sink_slew        45
set clock_cluster_size     20
set clock_cluster_diameter 20
set way_clock_pin          clk
set way_clock_buffer       BUFx4_ASAP7_75t_R
set hold_margin            10

# Decap beside the clock buffers, then the registers (um)
set decap_cells            {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set decap_clock_reach      3.0
set decap_register_reach   2.0
set decap_share            0.33
set decap_keep             0.432
# A gap keeps 35 % of its width free, in place of half, since with half the
# base's rows held less decap than release 1.2's (run 057)
set decap_keep_share       0.35

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set route_threads      8
# The router keeps off M1 as the stock platform does. Its M1 patches on
# cell pins broke the deck's rule that a V0 is exactly as wide as its M1.
set route_bottom_layer M2
set route_top_layer    M6
set route_iterations   64
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

set picture_resolution 0.12
