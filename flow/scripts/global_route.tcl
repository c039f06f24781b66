# ============================================================================
# global_route.tcl : SRAM input diodes, global route and antennas
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 4_2_shift_hold
set block [ord::get_db_block]

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
set_routing_layers -clock  [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]

# ----------------------------------------------------------------------------
# Diodes beside SRAM inputs
# ----------------------------------------------------------------------------

# Each SRAM input that logic drives gets a diode on its net, placed at the
# pin and legalized outside the keep-out. The long row and address wires
# reach the SRAM edge on upper metal, and the router's own repair cannot
# place a diode inside the keep-out where it would help. Outputs need none,
# since the kit's LEF gives them diffusion area.
set diode_master [[ord::get_db] findMaster $antenna_master]
set dbu [$block getDbUnitsPerMicron]
set diode_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driven 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set driven 1
            }
        }
        if {!$driven} {
            continue
        }
        set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
        lassign [$iterm getAvgXY] found x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diode_count
    }
}
puts "SRAM input diodes: $diode_count"

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 60 -allow_congestion -verbose \
    -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_master -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas -report_file $::env(FLOW_REPORTS)/grt_antenna.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing on global route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 5_1_grt
