# ============================================================================
# long_wires.tcl : weak drivers on rerouted long wires
# ============================================================================

# The reroutes of the two repairs on the routed wires can lengthen a net
# well past its first route. In R25 the repair's reroute took net _04784_ of
# engine 0's row unit, from an sg13g2_a221oi_1 to a channel buffer 500 um
# away, from 0.104 pF to 0.483 pF, and its path from +0.3 ns or better to
# -6.245 ns (9.4 ns of slew), after the repair had read the first route.
# Here the functional mode is read on the extracted wires of the shift-mode
# repair's route; each driver on a failing setup path with its output slew
# over 1.0 ns gets a buffer beside it (buffer_weak_stages) or goes up in
# size (size_weak_stages), and the changed nets are routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set ::clock_tree_built 1
load_stage 5_4_eco_shift
set block [ord::get_db_block]

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
set_routing_layers -clock  [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_false_path -to [get_ports {res_data* res_valid}]

set before [cell_state]
extract_stage 5_4_eco_shift [file join $::env(FLOW_REPORTS) long_wires_routed.spef]

puts "before the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Weak drivers on failing paths
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set buffered [buffer_weak_stages 0.0 2000 1.0]
set sized [size_weak_stages 0.0 2000 1.0 2]
puts "long_wires: $buffered buffers, $sized cells sized"

# ----------------------------------------------------------------------------
# Legalization and reroute
# ----------------------------------------------------------------------------

# With nothing changed the route is kept, since the reroute would draw
# every clock net with a non-default rule again
if {$buffered + $sized == 0} {
    filler_placement $::fill_masters
    global_connect
    save_stage 5_4_long_wires
    puts "long_wires: no driver to mend, the route of the shift-mode repair is kept"
} else {
    legalize_changed $before 10.0
    reroute_changed $before long_wires
    save_stage 5_4_long_wires

    extract_stage 5_4_long_wires [file join $::env(FLOW_REPORTS) long_wires_rerouted.spef]
    puts "after the change"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}
