# ============================================================================
# closure_procs.tcl : procedures of the closure stage
# ============================================================================

proc inst_of_pin {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL" || $iterm eq ""} {
        return NULL
    }
    return [$iterm getInst]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin_of {inst mterm} {
    return [sta::find_pin [$inst getName]/$mterm]
}

# Nets whose wires the reroute must draw again, though no cell on them
# was resized or moved
set ::closure_nets [dict create]
proc mark_net {net} {
    if {$net ne "NULL"} {
        dict set ::closure_nets [$net getName] $net
    }
}

# ----------------------------------------------------------------------------
# Delay chains on failing setup paths
# ----------------------------------------------------------------------------

# A run of buffers that each drive only the next one, all within span_um,
# is a delay and not a repeater chain. The run is taken out where the hold
# slack at its end, at the fast corner, exceeds the run's own delay there by
# hold_margin. It returns the number of cells removed.
proc remove_delay_chains {endpoints min_length span_um hold_margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set runs [dict create]
    set path_ends [find_timing_paths -path_delay max -group_path_count $endpoints \
                       -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
    foreach path_end $path_ends {
        # The path's pins in the order of the signal
        set pins [[$path_end path] pins]
        if {[get_full_name [lindex $pins 0]] eq [get_full_name [$path_end pin]]} {
            set pins [lreverse $pins]
        }
        set run {}
        foreach pin $pins {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [inst_of_pin $pin]
            set single 0
            if {$inst ne "NULL" && [regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]
                && ![$inst isDoNotTouch]} {
                set net [output_net $inst]
                set single [expr {$net ne "NULL" && [llength [net_loads $net]] == 1
                                  && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "SIGNAL"}]
            }
            if {$inst ne "NULL" && [regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]
                && ![$inst isDoNotTouch]} {
                lappend run $inst
                if {$single} {
                    continue
                }
            }
            # The run ends at a buffer that drives more than one load, or
            # at any other cell
            if {[llength $run] >= $min_length} {
                dict set runs [[lindex $run 0] getName] $run
            }
            set run {}
        }
    }

    set removed 0
    dict for {first run} $runs {
        set xs {}
        set ys {}
        foreach inst $run {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                             [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
        set head [lindex $run 0]
        set tail [lindex $run end]
        if {[net_driver [[input_iterm $head] getNet]] in $run} {
            error "remove_delay_chains: run from [$head getName] is not in signal order"
        }
        set head_pin [sta_pin_of $head A]
        set tail_pin [sta_pin_of $tail X]
        set delay_fast [expr {[get_property $tail_pin arrival_min_rise] - [get_property $head_pin arrival_min_rise]}]
        set delay_slow [expr {[get_property $tail_pin arrival_max_rise] - [get_property $head_pin arrival_max_rise]}]
        set hold [get_property $tail_pin slack_min]
        set line [format "%s to %s, %d cells in %.1f um, %.3f ns at the slow corner, %.3f ns at the fast one, hold slack %.3f ns" \
                      [$head getName] [$tail getName] [llength $run] $span $delay_slow $delay_fast $hold]
        if {$span > $span_um || $hold - $delay_fast < $hold_margin} {
            puts "remove_delay_chains: kept $line"
            continue
        }
        puts "remove_delay_chains: removed $line"

        # The loads of the last buffer go to the net ahead of the first
        set source [[input_iterm $head] getNet]
        set sink [output_net $tail]
        foreach load [net_loads $sink] {
            $load disconnect
            $load connect $source
        }
        mark_net $source
        foreach inst $run {
            set net [output_net $inst]
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "remove_delay_chains: [llength $path_ends] failing endpoints, [dict size $runs] runs, $removed cells removed"
    return $removed
}

# ----------------------------------------------------------------------------
# Clock gates of late registers
# ----------------------------------------------------------------------------

# The clock gate ahead of a register, through the clock buffers, or NULL
proc clock_gate_of {inst} {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set net [$iterm getNet]
        }
    }
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[regexp {_(s?lgcp)_} $master]} {
            return $driver
        }
        if {![regexp {^sg13g2_buf_} $master]} {
            return NULL
        }
        set net [[input_iterm $driver] getNet]
    }
    return NULL
}

# Registers that arrive over late_ns after the mean of core_clk's
# registers, at the slow corner, are found, and the clock gate ahead of
# them takes its clock from the leaf net of the main tree, within
# radius_um, whose buffer's output arrives earliest, if it arrives at least
# gain_ns ahead of the gate's clock pin and drives fewer than eight pins.
# It returns the number of gates moved and writes them to the given file.
proc earlier_gate_clocks {late_ns radius_um gain_ns listing} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set arrivals [dict create]
    set sum 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
            continue
        }
        set pin [sta_pin_of $inst CLK]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        # Falling-edge registers (the scan heads, the result clock) arrive
        # half of the 7.5 ns period later, past 7 ns
        if {$arrival > 6.0} {
            continue
        }
        dict set arrivals [$inst getName] [list $inst $arrival]
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set bound [expr {$mean + $late_ns}]
    set gates [dict create]
    set late 0
    dict for {name entry} $arrivals {
        lassign $entry inst arrival
        if {$arrival <= $bound} {
            continue
        }
        incr late
        set gate [clock_gate_of $inst]
        if {$gate eq "NULL"} {
            puts [format "earlier_gate_clocks: %s at %.3f ns has no clock gate" $name $arrival]
            continue
        }
        dict incr gates [$gate getName]
    }
    puts [format "earlier_gate_clocks: mean %.3f ns over %d registers, %d after %.3f ns behind %d gates" \
              $mean [dict size $arrivals] $late $bound [dict size $gates]]

    set leaves {}
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_[0-9]+_clk_core(_regs)?$} [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [llength [net_loads $net]] >= 8} {
            continue
        }
        lappend leaves [list $net $driver [get_property [sta_pin_of $driver X] arrival_max_rise]]
    }

    set file [open $listing w]
    set moved 0
    dict for {gate_name count} $gates {
        set gate [$block findInst $gate_name]
        set clock_iterm [$gate findITerm CLK]
        set now [get_property [sta_pin_of $gate CLK] arrival_max_rise]
        lassign [$gate getLocation] gx gy
        set best {}
        foreach leaf $leaves {
            lassign $leaf net driver arrival
            lassign [$driver getLocation] dx dy
            set distance [expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}]
            if {$distance > $radius_um || $arrival > $now - $gain_ns || $net eq [$clock_iterm getNet]} {
                continue
            }
            if {$best eq "" || $arrival < [lindex $best 2]} {
                set best [list $net $driver $arrival $distance]
            }
        }
        if {$best eq ""} {
            puts [format "earlier_gate_clocks: %s (%d late registers, clock at %.3f ns) has no earlier leaf within %.0f um" \
                      $gate_name $count $now $radius_um]
            continue
        }
        lassign $best net driver arrival distance
        set old [$clock_iterm getNet]
        puts [format "earlier_gate_clocks: %s (%d late registers) from %s (%.3f ns at its pin) to %s (%.3f ns at %s, %.0f um away)" \
                  $gate_name $count [$old getName] $now [$net getName] $arrival [$driver getName] $distance]
        $clock_iterm disconnect
        $clock_iterm connect $net
        mark_net $old
        mark_net $net
        puts $file "$gate_name [$net getName]"
        # The leaf takes no second gate
        set leaves [lsearch -all -inline -not -index 0 $leaves $net]
        incr moved
    }
    close $file
    return $moved
}

# ----------------------------------------------------------------------------
# Hold at single pins
# ----------------------------------------------------------------------------

# Endpoints under the hold margin at the fast corner, as pin and slack
proc hold_endpoints {margin} {
    set pins [dict create]
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        set pin [$path_end pin]
        if {[get_property $pin direction] ne "input" || [inst_of_pin $pin] eq "NULL"} {
            continue
        }
        # The path end gives seconds
        dict set pins [get_full_name $pin] [expr {[$path_end slack] * 1e9}]
    }
    return $pins
}

# A delay cell ahead of one load pin, beside its cell, made in the database
# as buffer_after_driver does
set ::closure_delays 0
proc delay_load_pin {pin_name master_name} {
    set block [ord::get_db_block]
    set iterm [db_iterm_of $pin_name]
    set net [$iterm getNet]
    while 1 {
        incr ::closure_delays
        set name closure_delay_$::closure_delays
        set out_name closure_delay_net_$::closure_delays
        if {[$block findInst $name] eq "NULL" && [$block findNet $out_name] eq "NULL"} {
            break
        }
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set out [odb::dbNet_create $block $out_name]
    $iterm disconnect
    $iterm connect $out
    foreach cell_iterm [$cell getITerms] {
        if {[$cell_iterm isInputSignal]} {
            $cell_iterm connect $net
        } elseif {[$cell_iterm isOutputSignal]} {
            $cell_iterm connect $out
        }
    }
    $cell setLocation {*}[[$iterm getInst] getLocation]
    $cell setPlacementStatus PLACED
    mark_net $net
    return $cell
}

# The smallest delay cell that gives the missing hold, with the functional
# setup slack at the pin as a bound
proc delay_master {need setup} {
    foreach {master fast slow} {sg13g2_dlygate4sd1_1 0.08 0.25 sg13g2_dlygate4sd2_1 0.12 0.35 sg13g2_dlygate4sd3_1 0.24 0.60} {
        if {$fast >= $need} {
            if {$slow + 0.2 > $setup} {
                return ""
            }
            return $master
        }
    }
    return ""
}
