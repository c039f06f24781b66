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
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

# Only the new and resized cells move: all others are locked through the
# legalization and placed again after it
proc lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# With free_um above 0, each resized cell goes back to its old place, and
# the locked cells within free_um of it are freed too, so that the legalizer
# makes room for it there instead of moving it far (the shift-mode repair's
# probe on R21's database, with every other cell locked, moved three column
# line flops sized up for their loads 62 to 126 um).
proc legalize_changed {before {free_um 0}} {
    set locked [lock_unchanged $before]
    if {$free_um > 0} {
        set block [ord::get_db_block]
        set reach [expr {round($free_um * [$block getDbUnitsPerMicron])}]
        set resized {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
                lassign [lrange [dict get $before $name] 1 2] x y
                if {[$inst getPlacementStatus] ne "PLACED"} {
                    continue
                }
                $inst setLocation $x $y
                lappend resized [list $x $y]
            }
        }
        set still_locked {}
        set freed 0
        foreach inst $locked {
            lassign [$inst getLocation] x y
            set near 0
            foreach point $resized {
                lassign $point rx ry
                if {abs($x - $rx) <= $reach && abs($y - $ry) <= $reach} {
                    set near 1
                    break
                }
            }
            if {$near} {
                $inst setPlacementStatus PLACED
                incr freed
            } else {
                lappend still_locked $inst
            }
        }
        set locked $still_locked
        puts "legalize: [llength $resized] resized cells at their old places, $freed cells within $free_um um of them freed"
    }
    detailed_placement
    unlock $locked
    check_placement -verbose

    # Cells that found no room near their old place (R8e: one moved 507 um)
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        lassign [lrange [dict get $before $name] 1 2] x y
        lassign [$inst getLocation] nx ny
        set moved [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
        if {$moved > 20.0} {
            puts [format "legalize: %s moved %.1f um" $name $moved]
        }
    }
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
    # A clock net with a non-default rule, read back from the database,
    # breaks its own spacing rule in the router's view: R9's route, routed
    # again with no change, gave 6,756 markers, every one on such a net
    # (1,229 on their Metal2 notches with the rule taken off). R10 routed
    # only the changed nets, and the router, mending those markers, left
    # 690 clock nets open. So every net with a non-default rule loses its
    # wires here too, and the router draws it whole from new guides, as in
    # the first route.
    set rule_nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $changed_nets [$net getName]]} {
            dict set changed_nets [$net getName] $net
            incr rule_nets
        }
    }
    puts "$name: $rule_nets more nets with a non-default rule to route again whole"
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

    route_clean $name

    # Rerouted long nets can break the antenna rule again
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas $::antenna_master -iterations $::antenna_iterations -ratio_margin $::antenna_margin
        filler_placement $::fill_masters
        global_connect
        route_clean ${name}_antenna_$round
    }
    check_antennas -report_file $::env(FLOW_REPORTS)/${name}_antenna.rpt
}

# The router's passes on a repaired chip. R8e's reroute came to 5 Metal2
# shorts by pass 20 and kept them through pass 33, so the passes end at
# eco_route_iterations. The nets named at each violation left then lose
# their wires, and the router draws them again in their guides, at most
# eco_route_retries times. A short against a supply net is a pin access
# beside a neighbour's supply metal, which rerouting the net alone does not
# change (R11: one net shorted to VSS on Metal1 through all four routes), so
# the cells under such a marker are moved a few sites by the detailed placer
# (move_cells) and their nets routed again. Mirroring them in place was
# tried in R12 and did not serve: the router of the same session kept the
# cell's old orientation (the marker stayed on the supply metal of the
# unmirrored cell), while the diodes and the cells that their placement
# moves in the antenna rounds are seen by it (R9 passed routing and LVS with
# three such rounds). Each route's report is kept with its number. A route
# that leaves the same markers as the route before it, in the same call or
# the call before, with no cell left to move, is not retried: in R13 the
# short stayed at the moved cell's old place through the next route, so
# each antenna round would have routed four times to the same marker. The
# stage ends with the count of the violations left; the sign-off DRC judges
# the result.
set ::eco_route_iterations 24
set ::eco_route_retries    3
set ::eco_last_markers     {}

proc route_clean {name} {
    set report $::env(FLOW_REPORTS)/${name}_route_drc.rpt
    set route_args [list \
        -droute_end_iter $::eco_route_iterations \
        -output_drc $report \
        -save_guide_updates \
        -verbose 1]
    set moved [dict create]
    for {set retry 0} {1} {incr retry} {
        file delete $report
        detailed_route {*}$route_args
        file copy -force $report $report.[expr {$retry + 1}]
        lassign [drc_report_nets $report] count nets
        set markers [drc_report_markers $report]
        set last $::eco_last_markers
        set ::eco_last_markers $markers
        puts "$name: route [expr {$retry + 1}] ends with $count violations, naming [dict size $nets] nets"
        if {$count == 0 || $retry >= $::eco_route_retries} {
            break
        }
        set to_move {}
        foreach inst [supply_short_cells $report] {
            if {![dict exists $moved [$inst getName]]} {
                dict set moved [$inst getName] 1
                lappend to_move $inst
            }
        }
        if {[llength $to_move] == 0 && $markers eq $last} {
            puts "$name: the same markers as the route before, and no cell to move: no retry"
            break
        }
        move_cells $to_move
        foreach inst $to_move {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
        set removed 0
        dict for {net_name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr removed
            }
        }
        puts "$name: $removed nets at the violations lose their wires"
        if {$removed == 0} {
            break
        }
    }
    if {$count > 0} {
        puts "WARNING: $name: $count routing violations left ($report)"
    }
    return $count
}

# Each marker of a router DRC report as its type, layer and box, sorted, so
# that two routes' markers can be compared
proc drc_report_markers {report} {
    set markers {}
    set type ""
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*?)\s*$} $line -> type]} {
            continue
        }
        if {[regexp {^\s*bbox = (.*)$} $line -> box]} {
            lappend markers "$type $box"
        }
    }
    close $source
    return [lsort $markers]
}

# The count of a router DRC report's violations, and the signal nets that
# they name, directly or through a cell or pin. A missing report is an error,
# since the router writes one, empty when clean.
proc drc_report_nets {report} {
    if {![file exists $report]} {
        error "no router DRC report $report"
    }
    set block [ord::get_db_block]
    set nets [dict create]
    set count 0
    set source [open $report]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr count
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        # An obstruction is written "obstruction: NAME"
        set kind ""
        foreach item [regexp -all -inline {\S+} $sources] {
            if {![regexp {^([a-z]+):(.*)$} $item -> kind object]} {
                if {$kind eq "obstruction"} {
                    continue
                }
                error "unparsed source '$item' in $report"
            }
            set found {}
            switch $kind {
                net {
                    lappend found [$block findNet $object]
                }
                iterm {
                    set slash [string last / $object]
                    set inst [$block findInst [string range $object 0 [expr {$slash - 1}]]]
                    if {$inst ne "NULL"} {
                        set iterm [$inst findITerm [string range $object [expr {$slash + 1}] end]]
                        if {$iterm ne "NULL"} {
                            lappend found [$iterm getNet]
                        }
                    }
                }
                inst {
                    # A standard cell's nets; an SRAM's or a pad's would be
                    # a hundred nets for one marker, so they are left
                    set inst [$block findInst $object]
                    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
                        foreach iterm [$inst getITerms] {
                            lappend found [$iterm getNet]
                        }
                    }
                }
                bterm {
                    set bterm [$block findBTerm $object]
                    if {$bterm ne "NULL"} {
                        lappend found [$bterm getNet]
                    }
                }
                obstruction {}
                default {
                    error "unknown source kind '$kind' in $report"
                }
            }
            foreach net $found {
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    close $source
    return [list $count $nets]
}

# The standard cells under each short marker that names a supply net
proc supply_short_cells {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells [dict create]
    set source [open $report]
    set type ""
    set supply 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*?)\s*$} $line -> type]} {
            set supply 0
            continue
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach item [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.*)$} $item -> net_name]} {
                    set net [$block findNet $net_name]
                    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
                        set supply 1
                    }
                }
            }
            continue
        }
        if {$type ne "Short" || !$supply} {
            continue
        }
        if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isPad] || [$master getType] eq "CORE_SPACER"} {
                continue
            }
            set bbox [$inst getBBox]
            if {[$bbox xMin] < [lindex $box 2] && [$bbox xMax] > [lindex $box 0]
                && [$bbox yMin] < [lindex $box 3] && [$bbox yMax] > [lindex $box 1]} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    close $source
    return [dict values $cells]
}

# Moves each cell to the nearest free place that the detailed placer finds,
# with every other cell locked and a placement blockage over the cell's own
# place while it legalizes (shifted alone, a cell went back to it). The
# fillers are taken out first and put back after.
proc move_cells {insts} {
    if {[llength $insts] == 0} {
        return
    }
    set block [ord::get_db_block]
    remove_fillers
    set before [dict create]
    foreach inst $insts {
        dict set before [$inst getName] [$inst getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set blockages {}
    foreach inst $insts {
        set bbox [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $::fill_masters
    global_connect
    check_placement -verbose
    set dbu [$block getDbUnitsPerMicron]
    foreach inst $insts {
        lassign [dict get $before [$inst getName]] x y
        lassign [$inst getLocation] nx ny
        if {$nx == $x && $ny == $y} {
            error "move: [$inst getName] stayed at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
        }
        puts [format "move: %s %s from %.2f %.2f to %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}]]
    }
}

# Each cell's master and place, to find what a repair touches
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# The resizer's repair_design reads no extracted parasitics on a routed
# database (EST-0027: it falls back to wire loads), so a few pins that the
# extracted wires put over a slew or capacitance limit are left by it (R19:
# the A_MEN pins of two bitmap SRAMs at 0.677 ns of 0.595, and four column
# line flops at up to 348 fF of 300). Here the timer, on the extracted wires
# of the given corner, lists the pins over a limit; the driver of each such
# net is sized up to the next drive strength of its family, and so is the
# driver of each of its inputs whose slew is over the limit too (the A_MEN
# nets of R19 were fed by an sg13g2_inv_1 with 1.69 ns on 270 fF). A
# driver with no larger size gets an sg13g2_buf_8 beside it that drives its
# loads (R21 left an sg13g2_o21ai_1 on a 2.55 ns net and a hold delay cell
# on 322 fF). The drivers of pads and SRAMs, dont_touch cells and clock nets
# are left. Each round reads the timer again, at most the given number of
# rounds. A listed pin that is not found is an error. It returns the number
# of cells sized or buffered.
proc electrical_violators {corner report} {
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $report
    set source [open $report]
    set pins [dict create]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line -> pin limit]} {
            dict set pins $pin $limit
        }
    }
    close $source
    return $pins
}

proc db_iterm_of {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "electrical: pin $pin_name not found"
    }
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    return $iterm
}

proc net_driver {net} {
    foreach net_iterm [$net getITerms] {
        if {[$net_iterm isOutputSignal]} {
            return [$net_iterm getInst]
        }
    }
    return NULL
}

set ::buffered_drivers [dict create]
proc upsize_electrical {corner report rounds} {
    set sized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [electrical_violators $corner $report.$round]
        set drivers [dict create]
        dict for {pin_name limit} $pins {
            set iterm [db_iterm_of $pin_name]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "electrical: pin $pin_name has no net"
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            dict set drivers [$driver getName] $driver
            # Inputs of the driver that arrive over the same limit
            foreach input [$driver getITerms] {
                if {[$input isOutputSignal] || ![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                set sta_pin [sta::find_pin [$driver getName]/[[$input getMTerm] getName]]
                if {$sta_pin eq "NULL" || $sta_pin eq ""} {
                    continue
                }
                set slew [get_property $sta_pin slew_max]
                if {$slew > $limit} {
                    set upstream [net_driver [$input getNet]]
                    if {$upstream ne "NULL"} {
                        puts "electrical: [$driver getName] input [[$input getMTerm] getName] at $slew ns"
                        dict set drivers [$upstream getName] $upstream
                    }
                }
            }
        }
        set round_sized 0
        dict for {name inst} $drivers {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch]} {
                continue
            }
            if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family strength]} {
                puts "electrical: $name ([$master getName]) has no drive strengths"
                continue
            }
            set larger NULL
            foreach next {2 4 8 16} {
                if {$next > $strength} {
                    set candidate [[ord::get_db] findMaster $family$next]
                    if {$candidate ne "NULL"} {
                        set larger $candidate
                        break
                    }
                }
            }
            if {$larger eq "NULL"} {
                # No larger size: a buffer beside it drives its loads. The
                # net from the driver to that buffer keeps its extracted
                # wire in the timer until the reroute, so its input is
                # listed again in the next round; a driver is buffered once
                if {[dict exists $::buffered_drivers $name]} {
                    continue
                }
                dict set ::buffered_drivers $name 1
                set out NULL
                foreach out_iterm [$inst getITerms] {
                    if {[$out_iterm isOutputSignal] && [$out_iterm getNet] ne "NULL"} {
                        set out [$out_iterm getNet]
                    }
                }
                if {$out eq "NULL" || [$out getSigType] ne "SIGNAL" || [$out isDoNotTouch]} {
                    puts "electrical: $name ([$master getName]) has no larger size and no signal net to buffer"
                    continue
                }
                set buffer [buffer_after_driver $inst [$out getName] sg13g2_buf_8]
                puts "electrical: round $round: $name [$master getName] has no larger size, [$buffer getName] drives its loads"
                incr round_sized
                continue
            }
            puts "electrical: round $round: $name [$master getName] to [$larger getName]"
            $inst swapMaster $larger
            incr round_sized
        }
        puts "electrical: round $round: [dict size $pins] pins over a limit at the $corner corner, $round_sized drivers sized up"
        incr sized $round_sized
        if {$round_sized == 0} {
            break
        }
    }
    return $sized
}

# A setup path that the sizing leaves under the margin can run through a
# gate that the library has in one size only, driving a long wire: in R21
# an sg13g2_nand3_1 of engine 0's labeler took 1.405 ns into 126 fF (1.706
# ns of slew), and an sg13g2_nand4_1 0.693 ns into 35 fF. The sizing cannot
# mend such a stage, and the resizer's buffering stops on the routed
# database (RSZ-0074). Here the timer, on the extracted wires, gives the
# paths under the margin, up to the given number of endpoints; each driver
# on them whose output slew is over slew_limit and whose family has no
# larger size gets a buffer on its output net, beside it, that takes over
# all its loads: sg13g2_buf_8 where the slew is over twice the limit,
# sg13g2_buf_4 otherwise. Pads, SRAMs, clock nets and dont_touch cells are
# left. It returns the number of buffers inserted.
# A buffer of the given master beside the driver inst takes over every load
# of its output net. It is made in the database itself, since the resizer's
# insert_buffer stops with a segmentation fault in its naming of the new
# cell on this database (own trial on R21's route). It returns the buffer.
set ::eco_buffers 0
proc buffer_after_driver {inst net_name cell} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "buffer_after_driver: no net $net_name"
    }
    # The next number that no cell or net of an earlier stage holds
    while 1 {
        incr ::eco_buffers
        set name eco_buffer_$::eco_buffers
        set out_name eco_buffer_net_$::eco_buffers
        if {[$block findInst $name] eq "NULL" && [$block findNet $out_name] eq "NULL"} {
            break
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set out [odb::dbNet_create $block $out_name]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $out
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $out
    }
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
            $buffer_iterm connect $net
        } elseif {[$buffer_iterm isOutputSignal]} {
            $buffer_iterm connect $out
        }
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc has_larger_size {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family strength]} {
        return 0
    }
    foreach next {2 4 8 16} {
        if {$next > $strength && [[ord::get_db] findMaster $family$next] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc buffer_weak_stages {margin endpoints slew_limit} {
    set block [ord::get_db_block]
    set stages [dict create]
    set path_ends [find_timing_paths -path_delay max -group_path_count $endpoints \
                       -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    foreach path_end $path_ends {
        set path [$path_end path]
        foreach pin [$path pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            lassign [sta::sta_to_db_pin $pin] iterm bterm
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch] || [has_larger_size $master]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $slew_limit && ![dict exists $stages [$net getName]]} {
                dict set stages [$net getName] [list $inst $slew [get_full_name $pin]]
            }
        }
    }
    puts "buffer_weak_stages: [llength $path_ends] endpoints under $margin ns, [dict size $stages] stages over $slew_limit ns"
    set inserted 0
    dict for {net_name stage} $stages {
        lassign $stage inst slew pin_name
        set cell [expr {$slew > 2.0 * $slew_limit ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        puts [format "buffer_weak_stages: %s (%s) at %.3f ns: %s" $pin_name [[$inst getMaster] getName] $slew $cell]
        buffer_after_driver $inst $net_name $cell
        dict set ::buffered_drivers [$inst getName] 1
        incr inserted
    }
    return $inserted
}

# A weak stage whose family does have a larger size is left by the sizing
# above when the timer does not reach it: R24's worst path after the repair
# ran from run_start_load[0] through eight sg13g2_buf_2 of a fanout tree in
# engine 1's column accumulators, at 0.4 to 0.8 ns of slew each (-0.201 ns
# at sign-off). Here each such driver on the paths within the margin, with
# its output slew over slew_limit, goes one size up, two where the slew is
# over twice the limit. The timer then reads the stage before it, whose load
# has grown, in the next round, at most the given number of rounds. Flops,
# latches and clock gates, pads, SRAMs, clock nets, dont_touch cells and the
# drivers buffered here already are left. It returns the number of cells
# sized.
proc size_weak_stages {margin endpoints slew_limit rounds} {
    set sized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set stages [dict create]
        set path_ends [find_timing_paths -path_delay max -group_path_count $endpoints \
                           -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        foreach path_end $path_ends {
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                lassign [sta::sta_to_db_pin $pin] iterm bterm
                if {$iterm eq "NULL" || $iterm eq ""} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch]
                    || [regexp {_(s?df|dl|lgcp|slgcp)} [$master getName]]
                    || [dict exists $::buffered_drivers [$inst getName]] || ![has_larger_size $master]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
                    continue
                }
                set slew [get_property $pin slew_max]
                if {$slew > $slew_limit && ![dict exists $stages [$inst getName]]} {
                    dict set stages [$inst getName] [list $inst $slew]
                }
            }
        }
        set round_sized 0
        dict for {name stage} $stages {
            lassign $stage inst slew
            regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> family strength
            set steps [expr {$slew > 2.0 * $slew_limit ? 2 : 1}]
            set larger NULL
            foreach next {2 4 8 16} {
                if {$next > $strength && $steps > 0} {
                    set candidate [[ord::get_db] findMaster $family$next]
                    if {$candidate ne "NULL"} {
                        set larger $candidate
                        incr steps -1
                    }
                }
            }
            puts [format "size_weak_stages: round %d: %s %s at %.3f ns to %s" $round $name \
                      [[$inst getMaster] getName] $slew [$larger getName]]
            $inst swapMaster $larger
            incr round_sized
        }
        puts "size_weak_stages: round $round: [llength $path_ends] endpoints under $margin ns, $round_sized cells sized"
        incr sized $round_sized
        if {$round_sized == 0} {
            break
        }
    }
    return $sized
}
