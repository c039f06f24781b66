# ============================================================================
# detail_route.tcl : filler cells and detailed route
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 5_1_grt_repair
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fill only: decap cells placed here break Metal1 spacing (M1.b)
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list \
    -droute_end_iter $route_iterations \
    -output_drc $::env(FLOW_REPORTS)/route_drc.rpt \
    -save_guide_updates \
    -verbose 1]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas on the routed wires
# ----------------------------------------------------------------------------

# Diodes and rerouting for what the global route's estimate missed, at
# most three rounds (R8: 98 nets after the route, 7 left after one round).
# The fill is taken out first to leave the diodes room.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "antenna round $round"
    remove_fillers
    repair_antennas $antenna_master -iterations $antenna_iterations -ratio_margin $antenna_margin
    filler_placement $fill_masters
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_REPORTS)/route_antenna.rpt

save_stage 5_2_route
