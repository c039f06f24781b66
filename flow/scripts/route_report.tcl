# ============================================================================
# route_report.tcl : routed timing per clock and trunk widths
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# One corner a session, as sign-off times it. With both loaded, the result
# clock's latency mixes the corners.
set corner $::env(FLOW_CORNER)
set corner_views [dict filter $corner_views key $corner]
set path_delay [dict get {slow max fast min} $corner]

set ::clock_tree_built 1
load_stage final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk widths
# ----------------------------------------------------------------------------

# The router reaches a pin at the default width, so a narrow piece up to
# this long with an end inside a cell of the net counts as pin access
set pin_access_um 5.0

proc touches_cell {net shape} {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# Widths are read once, in the slow session
if {$corner eq "slow"} {
    # Every wire segment of a trunk net must be at least the rule's width, which
    # is twice the layer's minimum
    set report [open $::env(FLOW_REPORTS)/trunk_width.rpt w]
    puts $report [format "%-70s %-8s %10s %10s %s" net layer min_um rule_um verdict]
    set trunk_count 0
    set narrow_count 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $trunk_rule} {
            continue
        }
        incr trunk_count
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts $report [format "%-70s %-8s %10s %10s %s" [$net getName] - - - "FAIL unrouted"]
            incr narrow_count
            continue
        }
        set narrowest {}
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                set width [expr {min([$shape getDX], [$shape getDY]) / double($dbu)}]
                set long  [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
                if {$width < [dict get $trunk_widths $layer] - 0.001 && $long <= $pin_access_um
                    && [touches_cell $net $shape]} {
                    continue
                }
                if {![dict exists $narrowest $layer] || $width < [dict get $narrowest $layer]} {
                    dict set narrowest $layer $width
                }
            }
        }
        dict for {layer width} $narrowest {
            set rule_width [dict get $trunk_widths $layer]
            set verdict [expr {$width >= $rule_width - 0.001 ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                incr narrow_count
            }
            puts $report [format "%-70s %-8s %10.3f %10.3f %s" [$net getName] $layer $width $rule_width $verdict]
        }
    }
    puts $report "\ntrunk nets: $trunk_count, below the rule: $narrow_count"
    close $report
    if {!$trunk_count} {
        error "no net carries the $trunk_rule rule"
    }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The extraction reaches the timer only through a SPEF. The kit's rules are
# nominal, and each corner's capacitance is scaled as sign-off scales it
# (extract.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set rc_factor [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -cc_factor $rc_factor -gndc_factor $rc_factor
write_spef [file join $results_dir final_$corner.spef]
read_spef [file join $results_dir final_$corner.spef]

# ----------------------------------------------------------------------------
# Timing per clock
# ----------------------------------------------------------------------------

set timing_report $::env(FLOW_REPORTS)/route_timing_$corner.rpt
set report [open $timing_report w]
puts $report "corner $corner, [dict get {max setup min hold} $path_delay]"
puts $report [format "%-16s %10s %10s %10s" group wns_ns tns_ns failing]
foreach group {core_clk cap_clk ring_clk res_clk asynchronous {path delay}} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $path_delay -group_path_count 1]
    if {![llength $worst]} {
        puts $report [format "%-16s %10s" $group "no paths"]
        continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_group [list $group] -path_delay $path_delay \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "%-16s %10.3f %10.3f %10d" $group $wns $tns [llength $failing]]
}
puts $report ""
close $report

report_clock_skew [dict get {max -setup min -hold} $path_delay] -digits 3 >> $timing_report
report_clock_latency -digits 3 >> $timing_report
report_checks -path_delay $path_delay -group_path_count 1 -format end >> $timing_report
report_checks -path_delay $path_delay -path_group res_clk -format full_clock_expanded -digits 3 >> $timing_report
report_checks -path_delay $path_delay -path_group core_clk -digits 3 -fields {fanout cap slew} >> $timing_report
