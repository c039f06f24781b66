# ============================================================================
# report_timing.tcl : placed timing per clock at the slow corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 3_2_place_detail
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
estimate_parasitics -placement

# The forwarded clock is propagated from the ideal core clock, so its pads
# and divider count at the result pins before the tree is built
set_propagated_clock [get_clocks res_clk]

set report [open $::env(FLOW_REPORTS)/place_timing.rpt w]

# ----------------------------------------------------------------------------
# Setup per path group
# ----------------------------------------------------------------------------

puts $report [format "%-16s %10s %10s %10s" group wns_ns tns_ns failing]
foreach group {core_clk cap_clk ring_clk res_clk asynchronous {path delay}} {
    set worst [find_timing_paths -path_group [list $group] -path_delay max -corner slow -group_path_count 1]
    if {![llength $worst]} {
        puts $report [format "%-16s %10s" $group "no paths"]
        continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing [find_timing_paths -path_group [list $group] -path_delay max -corner slow \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "%-16s %10.3f %10.3f %10d" $group $wns $tns [llength $failing]]
}

puts $report "\nhold, fast corner"
foreach group {core_clk cap_clk ring_clk res_clk} {
    set worst [find_timing_paths -path_group [list $group] -path_delay min -corner fast -group_path_count 1]
    if {[llength $worst]} {
        puts $report [format "%-16s %10.3f" $group [get_property [lindex $worst 0] slack]]
    }
}
close $report

# ----------------------------------------------------------------------------
# Crossings left without a bound
# ----------------------------------------------------------------------------

# A crossing that no exception bounds is timed in its capture clock's group
set file [open $::env(FLOW_REPORTS)/place_timing.rpt a]
puts $file "\ncrossings timed as synchronous paths"
foreach from {core_clk cap_clk ring_clk} {
    foreach to {core_clk cap_clk ring_clk} {
        if {$from eq $to} {
            continue
        }
        set unbounded [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -path_group [list $to] -group_path_count 1000 -endpoint_path_count 1]
        puts $file [format "%-10s -> %-10s %6d" $from $to [llength $unbounded]]
        foreach path [lrange $unbounded 0 4] {
            puts $file "    [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
}
close $file

# ----------------------------------------------------------------------------
# Worst paths of the known risks
# ----------------------------------------------------------------------------

# Label merge loop: neighbour select, lookup, compare and write back into
# the equivalence table
set merge_cells [get_cells -quiet -hierarchical *u_equiv_table*]
# Row bus: SRAM read registers to the row unit and column accumulators
set row_cells [get_cells -quiet -hierarchical *u_bitmap_buffer*rdata*]
set row_loads [get_cells -quiet -hierarchical {*u_row_unit/* *u_column_accumulators/*}]

set risks [list "label merge loop" $merge_cells "row bus" $row_cells]
foreach {name cells} $risks {
    set file [open $::env(FLOW_REPORTS)/place_timing.rpt a]
    puts $file "\n$name"
    close $file
    if {![llength $cells]} {
        set file [open $::env(FLOW_REPORTS)/place_timing.rpt a]
        puts $file "no such cells in this netlist"
        close $file
        continue
    }
    if {$name eq "row bus"} {
        report_checks -from $cells -to $row_loads -path_group core_clk -corner slow -group_path_count 3 -endpoint_path_count 1 \
            -fields {fanout cap slew} -digits 3 >> $::env(FLOW_REPORTS)/place_timing.rpt
    } else {
        report_checks -to $cells -path_group core_clk -corner slow -group_path_count 3 -endpoint_path_count 1 \
            -fields {fanout cap slew} -digits 3 >> $::env(FLOW_REPORTS)/place_timing.rpt
    }
}

set file [open $::env(FLOW_REPORTS)/place_timing.rpt a]
puts $file "\nworst paths per group"
close $file
report_checks -path_delay max -corner slow -group_path_count 1 -format end \
    >> $::env(FLOW_REPORTS)/place_timing.rpt
set file [open $::env(FLOW_REPORTS)/place_timing.rpt a]
puts $file "\nworst core_clk path"
close $file
report_checks -path_group core_clk -corner slow -digits 3 >> $::env(FLOW_REPORTS)/place_timing.rpt
