# ============================================================================
# eco_shift.tcl : shift-mode hold and pin limits on the routed wires
# ============================================================================

# The repair on the routed wires (eco.tcl) reads the functional constraints,
# where scan_en is held at 0, so the scan enables, the chains between trees
# and the tester's inputs keep the hold that the shift-mode stage gave them
# on the placement estimate (shift_hold.tcl). On R9's wires that left 880
# endpoints at up to -0.227 ns at the fast corner: 492 scan enable pins,
# 228 scan data pins, 117 data pins, about 40 SRAM inputs, ring_in and
# rst_n. This stage repairs the shift mode's hold on the extracted wires and
# routes the changed nets again. The functional mode's setup cannot be seen
# here; the sign-off run judges it. It is the last stage before the final
# database (R19: shift hold -0.431 ns at the fast corner on 240 endpoints,
# with this stage outside the chain).
#
# Before the hold repair, the drivers of the pins that the extracted wires
# of the slow corner put over a slew or capacitance limit are sized up
# (upsize_electrical in eco_procs.tcl), since repair_design on the routed
# database reads wire loads and not these wires (R19: 2 SRAM enable pins
# over the slew limit, 4 flops over the capacitance limit).

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# The shift constraints are read alone, since they redefine the clocks
set ::clock_tree_built 1
read_db [file join $results_dir 5_3_eco.odb]
read_liberty_corners
read_sdc [file join $flow_root flow constraints fbc_shift.sdc]
source $platform_dir/setRC.tcl

# The at-speed constraints bound every scan data input at 7.5 ns from its
# launch, clock latency aside, with the capture pads at 4.5 ns of input delay
# (fbc_at_speed.sdc), and the shift constraints do not. Read alone, they let
# the hold repair put a delay cell on a pad segment that a chain's scan-in
# shares with a capture input: R21's put one ahead of chain 2's split buffer,
# and the scan-in bound failed by 0.416 ns in the functional and BIST modes.
# The same bounds are set here for the repair: 7.5 ns to every scan data
# pin, and from the tester's pads 13.0 ns, the 7.5 ns moved by the shift
# mode's 10 ns of input delay in place of 4.5 ns. They are not sign-off
# constraints; sign-off reads fbc_at_speed.sdc. A probe on R21's repaired
# database kept that segment's cells as they were, with the same hold
# result as R21 before the reroute (runs/r21_shift_repair_chain.rst,
# section 7).
set scan_data [get_pins -hierarchical */SCD]
set_max_delay 7.5 -ignore_clock_latency -to $scan_data
set_max_delay 13.0 -ignore_clock_latency -from [get_ports {cap_data[*] cap_valid ring_in}] -to $scan_data
set block [ord::get_db_block]

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
set_routing_layers -clock  [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set before [cell_state]
extract_stage 5_3_eco [file join $::env(FLOW_REPORTS) eco_shift_routed.spef]

puts "before the change"
report_worst_slack -min -digits 3
report_tns -min -digits 3

remove_fillers
global_route -start_incremental
upsize_electrical slow [file join $::env(FLOW_REPORTS) eco_shift_electrical.rpt] 4
upsize_electrical fast [file join $::env(FLOW_REPORTS) eco_shift_electrical_fast.rpt] 2

# The sized cells are legalized at their places, with their neighbours
# within 10 um free to make room, and the new buffers beside their drivers
legalize_changed $before 10.0

# In this version the resizer legalizes all cells during the hold repair: in
# R21 it left 1,667 cells resized or moved and 5,917 nets to route again for
# 433 new cells. The cells are locked through the repair, so that only its
# new cells are placed.
set sized [cell_state]
set locked [lock_unchanged $sized]
repair_timing -hold -hold_margin $eco_hold_margin -verbose
unlock $locked
legalize_changed $sized
reroute_changed $before eco_shift

save_stage 5_4_eco_shift

extract_stage 5_4_eco_shift [file join $::env(FLOW_REPORTS) eco_shift_rerouted.spef]
puts "after the change"
# The pads' board loads are among these pins; sign-off judges the pads by
# their own limits
puts "after the change: [dict size [electrical_violators slow [file join $::env(FLOW_REPORTS) eco_shift_electrical_after.rpt]]]\
      pins over a slew or capacitance limit at the slow corner"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_tns -min -digits 3
report_design_area
