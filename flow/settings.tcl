# ============================================================================
# settings.tcl : floorplan, pad ring and grid figures
# ============================================================================

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# At RTL freeze the scan netlist holds 1.830 mm2 of cells beside 0.903 mm2
# of SRAMs, which at 56% needs a core of 4.880 mm2, 2,209 um square. The
# core is 2,210 um on the row and site grid. FLOW_CORE_SIDE may still size a
# trial run.
set core_side        2210.0
if {[info exists ::env(FLOW_CORE_SIDE)] && $::env(FLOW_CORE_SIDE) ne ""} {
    set core_side $::env(FLOW_CORE_SIDE)
}

# From the core edge outwards: core ring gap, pad, bond pad, seal ring gap
set core_ring_gap      35.0
set pad_depth         180.0
set bondpad_size       70.0
set sealring_offset    70.0
set io_offset        [expr {$bondpad_size + $sealring_offset}]
set core_margin      [expr {$io_offset + $pad_depth + $core_ring_gap}]
set die_side         [expr {$core_side + 2 * $core_margin}]

set site_width          0.48
set row_height          3.78

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

set pads_per_side      16
set pad_width          80.0
set corner_master      sg13g2_Corner
set bondpad_master     bondpad_70x70
set io_filler_masters  {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set bitmap_master      RM_IHPSG13_1P_256x64_c2_bm_bist
set summary_master     RM_IHPSG13_1P_256x16_c2_bm_bist
set cluster_master     RM_IHPSG13_1P_64x64_c2_bm_bist

# Placement keep-out around every SRAM, and the gap where the backs of an
# engine's bank 1 row and its cluster row meet
set macro_keepout      10.0
set back_gap           [expr {2 * $macro_keepout}]

# Width of rows kept beside each SRAM end in the channels at the height of
# bank 1 and the cluster row, for the channel buffers (8 to 20 um beyond the
# keep-out); the rest of those channels has no rows and carries only wires
set channel_strip      30.0

# Share of the height left by the macro rows that each engine band takes;
# the central band gets the rest. The central band is a placement fence
# whose area the placer must see exceed its cells plus all SRAM keep-outs.
# The fence also takes the free rows of each cluster row, so the engine
# bands are given more height to hold their cells.
set engine_band_share   0.17

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.44
set core_ring_width    10.0
set core_ring_spacing   3.0
set core_ring_offset    4.0
set top_strap_width     2.2
set top_strap_pitch    75.6
# The TopMetal1 straps, upright, take the supply down to the Metal1 rails,
# so the current that a rail carries to its nearest strap grows with their
# pitch. At 75.6 um the rails of R21 carried up to 1.025 times the
# electromigration bar (0.180 mA in 0.44 um, at 1.25 times the workload);
# at 60.48 um, 126 sites, each carries about 0.8 times as much. The
# TopMetal2 straps keep top_strap_pitch. VDD and VSS straps alternate at
# half the pitch, so a rail's end piece runs from the core edge to its own
# net's outermost strap. At an offset of 1.2 um on the 2,209.44 um core, each
# net has one strap within 1.2 um of one edge and one within 31.5 um of the
# other, so no end piece is longer than about half the pitch.
set rail_strap_pitch   60.48
set rail_strap_offset   1.2
set top_strap_offset   13.6
set sram_strap_width    2.0
set sram_strap_pitch   20.0
set sram_strap_offset   6.0
set pad_strap_width_um 10.0

# ----------------------------------------------------------------------------
# Pad order, west and east from south to north, north and south from west
# to east. Core supply sits at each side's centre with a filler between.
# ----------------------------------------------------------------------------

set pad_order {
    west  {cap_data[0] cap_data[1] cap_data[2] cap_data[3] cap_data[4] cap_data[5] cap_data[6]
           VDD VSS IOVDD cap_data[7] cap_data[8] cap_data[9] cap_valid cap_ready cap_clk}
    north {cap_data[10] cap_data[11] cap_data[12] cap_data[13] cap_data[14] cap_data[15] cap_data[16]
           VDD VSS IOVSS cap_data[17] cap_data[18] cap_data[19] cap_data[20] cap_data[21] cap_data[22]}
    south {cap_data[23] cap_data[24] cap_data[25] cap_data[26] cap_data[27] cap_data[28] cap_data[29]
           VDD VSS IOVSS cap_data[30] cap_data[31] clk rst_n test_mode scan_en}
    east  {res_clk res_valid res_data[0] res_data[1] res_data[2] res_data[3] res_data[4]
           VDD VSS IOVDD res_data[5] res_data[6] res_data[7] ring_clk ring_in ring_out}
}

# ----------------------------------------------------------------------------
# Utilization target, held by the floorplan check from RTL freeze on
# ----------------------------------------------------------------------------

set utilization_target 56.0
set utilization_margin  2.0
set rtl_frozen          1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's Liberty caps every output at a fanout of 8, clock buffers too
set cts_cluster_size      8
set cts_cluster_diameter 60.0
set cts_buffer_distance 200.0
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Trunk rule at twice the minimum width and spacing of each routing layer
set trunk_rule           clock_trunk
set trunk_widths         {Metal1 0.32 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40}
set trunk_spacings       {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}

# Repair margins and passes after the tree
set cts_setup_margin      0.05
set cts_setup_passes     30
set cts_hold_margin       0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity taken off each layer in global routing. Metal1 holds the rails and
# the cells' pins, and a crowded Metal2 slows detailed routing most.
set route_adjustments    {Metal1 0.70 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_master       sg13g2_antennanp
set antenna_iterations   5
set antenna_margin      15
set route_iterations    64
set fill_masters         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Margins of the repair on the routed wires (eco.tcl). The sign-off run
# extracts its own parasitics, so a few tens of picoseconds are kept.
set eco_setup_margin     0.10
set eco_hold_margin      0.08
