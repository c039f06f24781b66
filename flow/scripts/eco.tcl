# ============================================================================
# eco.tcl : setup and hold repair on the routed database
# ============================================================================

# One round of engineering change on the detailed route: the routed wires
# are extracted, setup and hold are repaired on those parasitics, only the
# new and resized cells are legalized, the wires of every net whose pins
# changed are taken out, and those nets are routed again. The global route
# repairs neither setup nor hold (grt_repair.tcl), so this is where the
# routed timing is closed.

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 5_2_route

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
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

set spef [file join $::env(FLOW_REPORTS) eco_routed.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner [dict keys $corner_views] {
    read_spef -corner $corner $spef
}

puts "before the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each cell's master and place before the change, to find what it touched
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Setup by sizing alone: a new buffer would need a tree from the global
# route (RSZ-0074 on the routed database), and pin swaps, cloning and buffer
# removal would change wires that this script does not take out
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Only the new and resized cells move: all others are locked through the
# legalization and placed again after it
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net with a new, resized or moved cell are taken out
set changed_nets [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $now} {
            continue
        }
        incr changed_cells
    } else {
        incr new_cells
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
# The router cannot read back its own off-grid access to the SRAM pins
# (DRT-1010, a non-orthogonal Metal2 wire), so every net on an SRAM is routed
# again too
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}

set removed_wires 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed_wires
    }
}
puts "eco: $new_cells new cells, $changed_cells resized or moved, [dict size $changed_nets] nets to route again, $removed_wires of them with wires"

global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

set route_args [list \
    -droute_end_iter $route_iterations \
    -output_drc $::env(FLOW_REPORTS)/eco_route_drc.rpt \
    -save_guide_updates \
    -verbose 1]
detailed_route {*}$route_args

if {[check_antennas]} {
    remove_fillers
    repair_antennas $antenna_master -iterations $antenna_iterations -ratio_margin $antenna_margin
    filler_placement $fill_masters
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(FLOW_REPORTS)/eco_antenna.rpt

# ----------------------------------------------------------------------------
# Timing on the new wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner [dict keys $corner_views] {
    read_spef -corner $corner $spef
}
puts "after the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 5_3_eco
