# ============================================================================
# closure.tcl : delay chains, late clock gates and hold on routed wires
# ============================================================================

# Three misses of R25's sign-off run, each mended at its cause on the
# routed database of the long_wires stage:
#
# Setup, -0.403 ns at the slow corner: the 19 failing endpoints of engine
# 0's labeler all run through ten sg13g2_buf_2 in series, each driving only
# the next, within 14 um, that the timing repairs left as a delay of 1.2 ns
# at the slow corner. The hold slack at the fast corner at the end of the
# run is 1.24 ns, against 0.42 ns of delay there, so the run is taken out.
#
# Port skew in the shift mode, 1.278 ns of 1.2: the registers behind engine
# 0's live_clk gate arrive 1.3 ns after the mean, since the gate takes its
# clock from clknet_leaf_43_clk_core, whose buffer hangs on the 2.26 mm wire
# of clknet_5_15_0_clk_core (0.513 ns of slew at its input, 0.587 ns to its
# output). Such a gate takes its clock from an earlier leaf of the main tree
# near it. Engine 0's gated registers have at least 0.30 ns of hold slack
# as launch points at the fast corner, and 1.4 ns of setup slack as capture
# points at the slow corner, ahead of the change.
#
# Hold, -0.050 ns in the shift mode and -0.002 ns in the functional mode at
# the fast corner, on five endpoints: each endpoint under the margin gets a
# delay cell ahead of its pin.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] closure_procs.tcl]

set ::clock_tree_built 1
load_stage 5_4_long_wires
set block [ord::get_db_block]

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
set_routing_layers -clock  [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_false_path -to [get_ports {res_data* res_valid}]

set before [cell_state]
set spef [file join $::env(FLOW_REPORTS) closure_routed.spef]
extract_stage 5_4_long_wires $spef

puts "before the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

set chain_cells [remove_delay_chains 200 3 40.0 0.15]

# ----------------------------------------------------------------------------
# Late clock gates
# ----------------------------------------------------------------------------

# The shift mode's bound is 3% of its 40 ns period, 1.2 ns; gates are moved
# from 0.95 ns on
set gates [earlier_gate_clocks 0.95 200.0 0.15 [file join $::env(FLOW_REPORTS) closure_gate_clocks.txt]]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

set hold_margin 0.04
set needs [hold_endpoints $hold_margin]
puts "closure: [dict size $needs] functional endpoints under $hold_margin ns"

set edited [file join $::results_dir 5_4_closure_edit.odb]
set shift_list [file join $::env(FLOW_REPORTS) closure_shift_hold.txt]
write_db $edited
exec env CLOSURE_DB=$edited CLOSURE_SPEF=$spef CLOSURE_MARGIN=$hold_margin CLOSURE_LIST=$shift_list \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    [file join $flow_root flow scripts closure_shift_hold.tcl] >@ stdout 2>@ stderr
file delete $edited
set file [open $shift_list]
while {[gets $file line] >= 0} {
    lassign $line pin slack
    if {![dict exists $needs $pin] || $slack < [dict get $needs $pin]} {
        dict set needs $pin $slack
    }
}
close $file

set delays 0
dict for {pin slack} $needs {
    set setup [get_property [sta::find_pin $pin] slack_max]
    set master [delay_master [expr {$hold_margin - $slack}] $setup]
    if {$master eq ""} {
        puts [format "closure: %s at %.3f ns of hold left, %.3f ns of setup" $pin $slack $setup]
        continue
    }
    set cell [delay_load_pin $pin $master]
    puts [format "closure: %s at %.3f ns of hold, %.3f ns of setup: %s %s" $pin $slack $setup [$cell getName] $master]
    incr delays
}
puts "closure: $chain_cells chain cells removed, $gates clock gates moved, $delays delay cells"

# ----------------------------------------------------------------------------
# Legalization and reroute
# ----------------------------------------------------------------------------

# The nets that the edits joined or moved a clock pin to keep their cells
# where they are, so they lose their wires here
dict for {name net} $::closure_nets {
    if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
legalize_changed $before
reroute_changed $before closure
save_stage 5_4_closure

extract_stage 5_4_closure [file join $::env(FLOW_REPORTS) closure_rerouted.spef]
puts "after the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
