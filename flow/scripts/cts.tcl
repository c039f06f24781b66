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
# (CTS-0118). The builder put sg13g2_buf_16 on every leaf, which drives
# about 30 fF there, so leaves take sg13g2_buf_8.
set cts_leaf_buffer sg13g2_buf_8
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none

# ----------------------------------------------------------------------------
# Registers on trunk nets
# ----------------------------------------------------------------------------

# The tree builder hangs some registers straight on a net that also drives
# tree buffers (R9: 86 pins on 54 such nets). Such a register takes its clock
# one buffer ahead of its cluster, on the slow edge of a long trunk net: in
# R9 engine 0's sram_read[2] sat 290 um from its driver with 515 ps of slew
# at the typical corner, against 150 ps. Each one moves to the nearest leaf
# buffer on the same net with room under the cluster size and within one
# cluster diameter, else to a leaf buffer of its own, of its neighbours'
# size, placed beside it.
proc is_tree_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_clock_tree_load {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                  || [string match *clock_mux* [$inst getName]]}]
}

proc register_clock_load {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    return [expr {[$iterm isInputSignal] && [lsearch -exact {CLK GATE GATE_N} $pin] >= 0
                  && ([string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]
                      || [string match sg13g2_dl* $master])}]
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_room {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {[is_clock_tree_load [$iterm getInst]]} {
                return -1
            }
            incr loads
        }
    }
    return [expr {$::cts_cluster_size - $loads}]
}

proc move_trunk_registers {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set moved 0
    set added 0
    set nets  0
    set reach [expr {round($::cts_cluster_diameter * [$block getDbUnitsPerMicron])}]
    foreach net [$block getNets] {
        set driver NULL
        set leaves {}
        set registers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[is_tree_buffer $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL" && [leaf_room $out] >= 0} {
                    lappend leaves $inst
                }
            } elseif {[register_clock_load $iterm]} {
                lappend registers $iterm
            }
        }
        if {$driver eq "NULL" || ![is_clock_tree_load $driver] || ![llength $registers]} {
            continue
        }
        set tree_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_clock_tree_load [$iterm getInst]]} {
                incr tree_loads
            }
        }
        if {!$tree_loads} {
            continue
        }
        incr nets
        foreach iterm $registers {
            lassign [iterm_point $iterm] x y
            set best NULL
            set best_distance 0
            foreach leaf $leaves {
                if {[leaf_room [output_net $leaf]] <= 0} {
                    continue
                }
                lassign [$leaf getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$distance > $reach} {
                    continue
                }
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            $iterm disconnect
            if {$best ne "NULL"} {
                $iterm connect [output_net $best]
                incr moved
                continue
            }
            set master [expr {[llength $leaves] ? [[lindex $leaves 0] getMaster] : [$db findMaster sg13g2_buf_8]}]
            incr ::trunk_register_buffers
            set name clkbuf_register_$::trunk_register_buffers
            set buffer [odb::dbInst_create $block $master $name]
            set out    [odb::dbNet_create $block clknet_register_$::trunk_register_buffers]
            $out setSigType CLOCK
            foreach pin [$buffer getITerms] {
                if {[$pin isInputSignal]} {
                    $pin connect $net
                } elseif {[$pin isOutputSignal]} {
                    $pin connect $out
                }
            }
            $iterm connect $out
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend leaves $buffer
            incr added
        }
    }
    puts "registers on trunk nets: $nets nets, [expr {$moved + $added}] registers, $moved to a leaf buffer, $added new leaf buffers"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set trunk_register_buffers 0
move_trunk_registers

# Sink pins on a net, the driver not counted
proc net_load_count {net} {
    set loads 0
    foreach net_iterm [$net getITerms] {
        if {[$net_iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# The net that drives a new macro leaf buffer: the leaf's parent net while it
# has fewer than macro_clock_fanout loads, or else the first tree net above it
# that has (on R24's tree, four new buffers on the parent net of
# clkbuf_5_18_0_clk_core gave it nine loads against the limit of eight). A
# net further up takes the clock one buffer earlier, which the wire to the far
# pin partly makes up.
proc macro_clock_parent {net} {
    while {$net ne "NULL"} {
        if {[net_load_count $net] < $::macro_clock_fanout} {
            return $net
        }
        set driver NULL
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver [$net_iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_tree_buffer $driver]} {
            return NULL
        }
        set up NULL
        foreach driver_iterm [$driver getITerms] {
            if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
                set up [$driver_iterm getNet]
            }
        }
        set net $up
    }
    return NULL
}

# ----------------------------------------------------------------------------
# SRAM clock pins far from their leaf
# ----------------------------------------------------------------------------

# The tree builder clusters the SRAM clock pins with clock gates, and on
# R21's tree engine 0's cluster SRAM took A_CLK from a leaf 563 um away
# (A_BIST_CLK 631 um), which left that pin 7 ps over its slew limit at the
# fast corner after routing. Each SRAM clock pin more than macro_clock_reach
# from its leaf buffer gets a leaf buffer of its own, of the same master, on
# the same parent net as that leaf (see macro_clock_parent), placed beyond the
# keep-out on the pin's side of the SRAM, so that it takes the clock at the
# same tree level.
proc separate_far_macro_clocks {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($::macro_clock_reach * $dbu)}]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set leaf NULL
            foreach net_iterm [$net getITerms] {
                if {[$net_iterm isOutputSignal]} {
                    set leaf [$net_iterm getInst]
                }
            }
            if {$leaf eq "NULL" || ![is_tree_buffer $leaf]} {
                continue
            }
            set parent NULL
            foreach leaf_iterm [$leaf getITerms] {
                if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
                    set parent [$leaf_iterm getNet]
                }
            }
            if {$parent eq "NULL"} {
                continue
            }
            set parent [macro_clock_parent $parent]
            if {$parent eq "NULL"} {
                puts "macro clock: [$inst getName]/[[$iterm getMTerm] getName] kept on [$leaf getName], no tree net above it has a free load"
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set box [$inst getBBox]
            set gap [expr {round(($::macro_keepout + 5.0) * $dbu)}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - $gap}]
            } else {
                set y [expr {[$box yMax] + $gap}]
            }
            lassign [$leaf getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance <= $reach} {
                continue
            }
            incr ::macro_clock_buffers
            set name clkbuf_macro_$::macro_clock_buffers
            set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
            set out    [odb::dbNet_create $block clknet_macro_$::macro_clock_buffers]
            $out setSigType CLOCK
            foreach buffer_iterm [$buffer getITerms] {
                if {[$buffer_iterm isInputSignal]} {
                    $buffer_iterm connect $parent
                } elseif {[$buffer_iterm isOutputSignal]} {
                    $buffer_iterm connect $out
                }
            }
            $iterm disconnect
            $iterm connect $out
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "macro clock: %s/%s was %.0f um from %s, now on %s" [$inst getName] \
                      [[$iterm getMTerm] getName] [expr {double($distance) / $dbu}] [$leaf getName] $name]
            incr added
        }
    }
    puts "macro clock pins given a leaf buffer of their own: $added"
}
set macro_clock_buffers 0
set macro_clock_reach   150.0
set macro_clock_fanout  8
separate_far_macro_clocks

# ----------------------------------------------------------------------------
# Test clock of the capture and ring trees
# ----------------------------------------------------------------------------

# The tree builder hangs the clk input of each test clock multiplexer on a
# leaf of the core tree, so in shift mode the capture tree starts where the
# core tree ends. Its registers then took clk about 1.9 ns late at the fast
# corner, and the capture inputs into the FIFO took that much hold delay,
# which the functional cap_clk setup of the same paths could not afford
# (R14: -0.447 ns). The input moves to the first branch net of the core tree.
# The capture registers then run ahead of the core registers in shift mode,
# and the paths from the FIFO into the core take the hold delay instead,
# within the one-period bound that the functional modes set on them.
proc tree_root_net {net} {
    set top NULL
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
            break
        }
        set top $driver
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [expr {$top eq "NULL" ? "NULL" : [output_net $top]}]
}

foreach inst [$block getInsts] {
    if {![string match *_clock_mux/u_mux [$inst getName]]} {
        continue
    }
    foreach pin {A0 A1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set root [tree_root_net $net]
        if {$root ne "NULL" && $root ne $net} {
            $iterm disconnect
            $iterm connect $root
            puts "test clock: [$inst getName]/$pin from [$net getName] to [$root getName]"
        }
    }
}
global_connect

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

# Leaf buffers
# A leaf of sg13g2_buf_8 whose sinks see over 0.12 ns of slew at the slow
# corner goes back to sg13g2_buf_16 (own trial on R14's placement: 7 of
# 2,338 leaves, the worst clock pin from 0.224 to 0.170 ns)
set slow_leaves [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    if {[get_property $pin slew_max] <= 0.12} {
        continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[[$inst getMaster] getName] eq $cts_leaf_buffer && [string match clkbuf_* [$inst getName]]} {
            dict set slow_leaves [$inst getName] $inst
        }
    }
}
dict for {name inst} $slow_leaves {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
}
puts "leaf buffers back to sg13g2_buf_16: [dict size $slow_leaves]"
detailed_placement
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
