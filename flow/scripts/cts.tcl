# ============================================================================
# cts.tcl : clock trees, trunk rule and post-tree repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(FLOW_PLACED)
set block [ord::get_db_block]

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The capture and ring trees start behind their test clock multiplexers, and
# the result clock divider is a sink of the core tree. The tree's own root
# rule is left off, since the trunk rule below replaces it. Dummy loads are
# off because the builder finds no layout master for its inverter here
# (CTS-0118).
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none

set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Clocks are propagated from here on, and the port budgets, which count from
# the clock at its pin, take in the tree's insertion delay
set ::clock_tree_built 1
read_sdc [file join $flow_root flow constraints fbc_func.sdc]
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(FLOW_REPORTS)/cts_latency.rpt
report_clock_skew -setup -scenes slow  > $::env(FLOW_REPORTS)/cts_skew.rpt
report_clock_skew -hold  -scenes fast >> $::env(FLOW_REPORTS)/cts_skew.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# With both corners in one session the forwarded result clock takes the slow
# corner's latency into the fast corner's hold check, a miss of about 4 ns
# that one corner alone does not show. The result pins are left out of this
# repair and judged one corner at a time after routing.
set_false_path -to [get_ports {res_data* res_valid}]

# Rebuffering strings chains of buffers on side paths of the merge loop, so
# setup repair sizes, swaps and clones only, as before the tree
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 30 -max_passes $cts_setup_passes \
    -sequence unbuffer,sizeup,swap,clone
detailed_placement

# Hold repair stops (RSZ-3009) where a register's only load is a channel
# buffer that is kept from repair, so the buffers are freed for it. Hold
# repair only adds buffers.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match channel_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

create_ndr -name $trunk_rule -width $trunk_widths -spacing $trunk_spacings

# A net is part of a trunk when it drives a tree buffer, an inverter or a
# clock multiplexer. Leaf nets, which end on registers, gates and SRAMs, keep
# the default rule.
proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                  || [string match *clock_mux* [$inst getName]]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set trunk_nets {}
set pending {}
foreach port {clk cap_clk ring_clk} {
    set pad [$block findInst u_pad_$port]
    lappend pending [[$pad findITerm p2c] getNet]
}
set visited {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set next [output_net $inst]
        if {$next eq "NULL" || [llength [$next getITerms]] < 2} {
            continue
        }
        if {[is_tree_cell $inst]} {
            incr branches
        }
        if {[is_tree_cell $inst] || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            lappend pending $next
        }
    }
    if {$branches} {
        lappend trunk_nets $net
    }
}

# The forwarded result clock is a trunk from its divider register to its pad
set net [[[$block findInst u_pad_res_clk] findITerm c2p] getNet]
while {$net ne "NULL" && [lsearch -exact $trunk_nets $net] < 0} {
    lappend trunk_nets $net
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![is_tree_cell $driver]} {
        break
    }
    set net NULL
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
        }
    }
}

set report [open $::env(FLOW_REPORTS)/clock_trunks.rpt w]
puts $report [format "%-70s %8s" net fanout]
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    puts $report [format "%-70s %8d" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}
close $report
puts "trunk nets on $trunk_rule: [llength $trunk_nets]"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage 4_1_cts
