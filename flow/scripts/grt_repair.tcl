# ============================================================================
# grt_repair.tcl : repair on global route parasitics
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 5_1_grt

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
set_routing_layers -clock  [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Same exception as after the tree: with both corners loaded the result
# clock's latency mixes them
set_false_path -to [get_ports {res_data* res_valid}]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# SRAM rows block Metal1 to Metal4, and Metal5 runs along the rows, so a net
# with pins on both sides of a row goes round its end. Those detours, up to
# about 1.5 mm, only show once the nets are routed.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_repair.rpt

# Setup and hold are not repaired here. Setup repair on the incremental
# route stopped with GRT-0228 (an edge usage of 65535) in its first pass,
# and the 440 or so hold buffers left the incremental route congested. Hold
# rests on the repair after the tree.

# ----------------------------------------------------------------------------
# Antennas after the last change
# ----------------------------------------------------------------------------

# Twice the margin here, since each round of diodes after detailed routing
# costs another route of about half an hour (R1)
repair_antennas $antenna_master -iterations $antenna_iterations -ratio_margin [expr {2 * $antenna_margin}]
check_antennas -report_file $::env(FLOW_REPORTS)/grt_repair_antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 5_1_grt_repair
