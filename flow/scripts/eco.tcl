# ============================================================================
# eco.tcl : setup and hold repair on the routed wires
# ============================================================================

# The global route repairs neither setup nor hold (grt_repair.tcl), so the
# routed timing is closed here: the wires are extracted, the functional mode
# is repaired on them, only the new and resized cells are legalized, and the
# nets that changed are routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set ::clock_tree_built 1
load_stage 5_2_route
set block [ord::get_db_block]

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
set_routing_layers -clock  [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Same exception as after the tree and at global route: with both corners
# loaded the result clock's latency mixes them, so the result port is
# judged by the sign-off run alone
set_false_path -to [get_ports {res_data* res_valid}]

# ----------------------------------------------------------------------------
# State of the first route
# ----------------------------------------------------------------------------

# Each cell's master and place, to find what the repairs touch
set before [cell_state]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

set spef [file join $::env(FLOW_REPORTS) eco_routed.spef]
extract_stage 5_2_route $spef

puts "before the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# The buffers at the channel mouths were kept at sg13g2_buf_4 so far, and
# are sized here by their routed nets
foreach inst [$block getInsts] {
    if {[string match channel_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Slew, capacitance and fanout first, on the extracted wires (trial on R5:
# 71 violating pins to 44, the rest mostly the output pads' board loads)
repair_design -slew_margin 10 -cap_margin 10

# Setup by sizing alone: a new buffer would need a tree from the global
# route (RSZ-0074 on the routed database), and pin swaps, cloning and buffer
# removal would change wires that are not taken out
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose

# Stages that the sizing cannot mend: a gate of one size on a long wire
# gets a buffer beside it (buffer_weak_stages in eco_procs.tcl), where its
# output slew at the slow corner is over 0.45 ns, on paths within 0.3 ns of
# failing. The probe on R21's route took paths within the setup margin of
# 0.1 ns: 13 buffers, and setup went from -0.628 ns (R21 after the reroute)
# to -0.313 ns (TNS -0.5 ns), but a path at -0.182 ns after the reroute ran
# through an sg13g2_nand3_1 at 0.66 ns of slew that was not under the
# margin before it.
buffer_weak_stages 0.3 2000 0.45

# Weak stages that have a larger size are sized up on the same paths, from
# 0.35 ns of slew, since a size costs no new net (size_weak_stages in
# eco_procs.tcl, for R24's fanout tree of sg13g2_buf_2 at 0.4 to 0.8 ns)
size_weak_stages 0.3 2000 0.35 3

# repair_design reads wire loads here (EST-0027), so the pins that the
# extracted wires put over a limit are taken from the timer as in the
# shift-mode repair (upsize_electrical in eco_procs.tcl). The probe on R21's
# route left an sg13g2_o21ai_1 on 185 fF with 2.74 ns of slew on the worst
# path after the reroute (-0.313 ns).
upsize_electrical slow [file join $::env(FLOW_REPORTS) eco_electrical.rpt] 2
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Each sized cell is legalized at its place, with its neighbours within
# 10 um free to make room (R21: 16 sized cells moved over 20 um, up to 131
# um, with every other cell locked)
legalize_changed $before 10.0

reroute_changed $before eco

save_stage 5_3_eco

extract_stage 5_3_eco [file join $::env(FLOW_REPORTS) eco_rerouted.spef]
puts "after the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
