# ============================================================================
# make_bad_floorplan.tcl : placed database that breaks the floorplan targets
# ============================================================================

read_db $::env(FLOW_RESULTS)/3_2_place_detail.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One SRAM turned so its pins face away from its band
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set turned $inst
    }
}
$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MX" : "R0"}]
$turned setPlacementStatus FIRM

# The clock pad moved from the south edge to the west edge
set clock_pad [$block findInst u_pad_clk]
$clock_pad setPlacementStatus PLACED
$clock_pad setOrient R90
$clock_pad setLocation [expr {140 * $dbu}] [expr {1200 * $dbu}]
$clock_pad setPlacementStatus FIRM

# A cell dropped beside an SRAM's pins, inside its keep-out
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        set cell $inst
        break
    }
}
set box [$turned getBBox]
$cell setLocation [expr {[$box xMin] + 50 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]

# and a second cell in the middle of a channel beside bank 1
set channel_cell NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE" && $inst ne $cell} {
        set channel_cell $inst
        break
    }
}
foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] == [[$block getCoreArea] xMin] && [$bbox yMin] > [[$block getCoreArea] yMin] + 1000 * $dbu} {
        $channel_cell setLocation [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    }
}
write_db $::env(FLOW_RESULTS)/bad_floorplan.odb
