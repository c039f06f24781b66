# ============================================================================
# eco_procs.tcl : procedures of the repairs on the routed wires
# ============================================================================

# Sourced by eco.tcl (functional mode) and eco_shift.tcl (shift mode).

# Extracted in a session of its own (extract.tcl), since the extraction
# rewrites the wires that the route below reads
proc extract_stage {stage spef} {
    exec env FLOW_EXTRACT_STAGE=$stage FLOW_EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        [file join $::flow_root flow scripts extract.tcl] >@ stdout 2>@ stderr
    foreach corner [dict keys $::corner_views] {
        read_spef -corner $corner $spef
    }
}

# Only the new and resized cells move: all others are locked through the
# legalization and placed again after it
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# Every net of a new, resized or moved cell loses its wires, the global
# route gives those nets new guides, and the router routes them again, with
# diodes and another route until no net breaks the antenna rule, at most
# three rounds. The name gives the reports their prefix.
proc reroute_changed {before name} {
    set block [ord::get_db_block]
    set changed_nets [dict create]
    set new_cells 0
    set changed_cells 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $inst_name]} {
            if {[dict get $before $inst_name] eq $now} {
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
    set removed_wires 0
    dict for {net_name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed_wires
        }
    }
    puts "$name: $new_cells new cells, $changed_cells resized or moved,\
          [dict size $changed_nets] nets to route again, $removed_wires of them with wires"

    global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_$name.rpt

    filler_placement $::fill_masters
    global_connect
    check_placement -verbose

    set route_args [list \
        -droute_end_iter $::route_iterations \
        -output_drc $::env(FLOW_REPORTS)/${name}_route_drc.rpt \
        -save_guide_updates \
        -verbose 1]
    detailed_route {*}$route_args

    # Rerouted long nets can break the antenna rule again
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas $::antenna_master -iterations $::antenna_iterations -ratio_margin $::antenna_margin
        filler_placement $::fill_masters
        global_connect
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(FLOW_REPORTS)/${name}_antenna.rpt
}

# Each cell's master and place, to find what a repair touches
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
