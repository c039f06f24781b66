# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_root checks scan scan_chains.tcl]

load_stage 3_2_place_detail
set block [ord::get_db_block]
set db    [ord::get_db]

# Added cells, and the width in um of one column of a chain's serpentine
set lockup_master sg13g2_dllrq_1
set tie_master    sg13g2_tiehi
set mux_master    sg13g2_mux2_2
set head_inverter_master sg13g2_inv_2
set column_width  40.0

# Tree order along a chain, from the chain's input; within a tree falling-edge
# flops come first
set tree_order {*u_cap_clock_mux* *u_ring_clock_mux* u_pad_clk}

# ----------------------------------------------------------------------------
# Flops by tree and edge
# ----------------------------------------------------------------------------

set flops [scan_flops]
foreach inst $flops {
    lassign [clock_source $inst] root edge
    set rank -1
    foreach pattern $tree_order {
        if {[string match $pattern $root]} {
            set rank [expr {2 * [lsearch -exact $tree_order $pattern] + ($edge eq "rise")}]
            break
        }
    }
    if {$rank < 0} {
        error "[$inst getName] is clocked from $root, which is no known tree"
    }
    set tree($inst)      $root
    set flop_edge($inst) $edge
    set flop_rank($inst) $rank
}
puts "scan flops: [llength $flops]"

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A synchronizer's first stage is stitched straight into the stage it feeds,
# so that no chain ends on it and its Q reaches no other flop
foreach inst $flops {
    if {![string match *stage1* [$inst getName]]} {
        continue
    }
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    set stage2 [lindex $next 0]
    if {$flop_rank($stage2) != $flop_rank($inst)} {
        error "synchronizer stages [$inst getName] and [$stage2 getName] have different clocks"
    }
    set follower($inst) $stage2
    set followed($stage2) 1
}
puts "synchronizer pairs: [array size follower]"

# Units of one or two flops, each {y x rank flops}
set units {}
foreach inst $flops {
    if {[info exists followed($inst)]} {
        continue
    }
    set members [list $inst]
    if {[info exists follower($inst)]} {
        lappend members $follower($inst)
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend units [list $y $x $flop_rank($inst) $members]
}

# ----------------------------------------------------------------------------
# Bands of equal length
# ----------------------------------------------------------------------------

# Chain k takes the k-th band from the south, since its input pads and the
# output pads both run south to north
set total  [llength $flops]
set base   [expr {$total / $scan_chain_count}]
set extra  [expr {$total % $scan_chain_count}]
set queue  [lsort -integer -index 0 $units]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set target [expr {$base + ($chain < $extra)}]
    set band   {}
    set size   0
    while {$size < $target} {
        # A pair that would overfill the band is passed over for a single flop
        set index 0
        while {$index < [llength $queue] && $size + [llength [lindex $queue $index 3]] > $target} {
            incr index
        }
        if {$index == [llength $queue]} {
            error "band $chain cannot be filled to $target flops"
        }
        set unit [lindex $queue $index]
        set queue [lreplace $queue[set queue {}] $index $index]
        lappend band $unit
        incr size [llength [lindex $unit 3]]
    }
    set bands($chain) $band
}

# ----------------------------------------------------------------------------
# Order within a band
# ----------------------------------------------------------------------------

set core_box   [$block getCoreArea]
set core_west  [$core_box xMin]
set column_dbu [expr {round($column_width * [$block getDbUnitsPerMicron])}]

# Each tree is one segment, walked in columns that alternate north and
# south. Segments alternate east and west so that the last one ends at the
# east edge beside the output pads.
proc serpentine {units eastward} {
    global core_west column_dbu
    set keyed {}
    foreach unit $units {
        lassign $unit y x
        set column [expr {($x - $core_west) / $column_dbu}]
        set step   [expr {$eastward ? $column : 1000 - $column}]
        set along  [expr {$step % 2 == 0 ? $y : 100000000 - $y}]
        lappend keyed [list [expr {$step * 100000000 + $along}] $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    array unset segment
    foreach unit $bands($chain) {
        lappend segment([lindex $unit 2]) $unit
    }
    set ranks [lsort -integer [array names segment]]
    set order {}
    set remaining [llength $ranks]
    foreach rank $ranks {
        incr remaining -1
        foreach unit [serpentine $segment($rank) [expr {$remaining % 2 == 0}]] {
            lappend order {*}[lindex $unit 3]
        }
    }
    set chain_order($chain) $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc place_beside {inst neighbour} {
    set location [$neighbour getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
}

# A lock-up latch, open while the launching flop's clock is low, holds the
# shifted bit through the high phase, so a crossing between trees has half a
# period of hold margin whatever their skew
proc add_lockup {launch data_net chain} {
    global block db lockup_master tie_master
    incr ::lockup_count
    set name  scan_lockup_${chain}_$::lockup_count
    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
    set tie   [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
    set high  [odb::dbNet_create $block ${name}_reset_b]
    set out   [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    place_beside $latch $launch
    place_beside $tie $launch
    return $out
}

# A falling-edge scan register ahead of each chain's first flop takes the
# scan input half a period after the tester's strobe, against a clock that
# falls after the tree. The scan-in path then needs no hold delay in shift,
# where the first flop's rising clock would meet the tester's next bit, and
# stays short for the one-period bound on scan data in the at-speed modes.
# Its data input holds its own output, so outside shift it is never loaded.
proc add_head_register {head data_net chain} {
    global block db tie_master head_inverter_master scan_enable
    set name  scan_head_${chain}
    set flop  [odb::dbInst_create $block [$head getMaster] $name]
    set inv   [odb::dbInst_create $block [$db findMaster $head_inverter_master] ${name}_clock_inv]
    set tie   [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
    set high  [odb::dbNet_create $block ${name}_reset_b]
    set clock [odb::dbNet_create $block ${name}_clock_n]
    set out   [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$flop findITerm RESET_B] connect $high
    [$inv findITerm A] connect [[$head findITerm CLK] getNet]
    [$inv findITerm Y] connect $clock
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $out
    [$flop findITerm Q] connect $out
    [$flop findITerm SCD] connect $data_net
    [$flop findITerm SCE] connect $scan_enable
    place_beside $flop $head
    place_beside $inv $head
    place_beside $tie $head
    return $out
}

# The RTL's result mux has its scan input tied low, and synthesis leaves it
# as nor2(test_mode, ~data_out). It is replaced by a mux whose test input is
# the chain's end.
proc rewire_scan_out {chain chain_end} {
    global block db mux_master
    set test_mode [pad_net u_pad_test_mode p2c]
    set net [pad_net u_pad_res_data_$chain c2p]
    while {1} {
        set gate   [[net_driver $net] getInst]
        set master [[$gate getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$gate findITerm A] getNet]
    }
    if {![string match sg13g2_nor2_* $master]} {
        error "res_data\[$chain\] is driven by $master [$gate getName], not the nor2 of the result mux"
    }
    set inputs [list [[$gate findITerm A] getNet] [[$gate findITerm B] getNet]]
    set position [lsearch -exact $inputs $test_mode]
    if {$position < 0} {
        error "the result mux [$gate getName] of res_data\[$chain\] has no test_mode input"
    }
    set inverted [lindex $inputs [expr {1 - $position}]]

    set inverter [[net_driver $inverted] getInst]
    if {[string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        set data [[$inverter findITerm A] getNet]
    } else {
        set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] scan_out_inv_$chain]
        set data [odb::dbNet_create $block scan_out_data_$chain]
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect $data
        place_beside $inverter $gate
        set inverter NULL
    }

    set mux [odb::dbInst_create $block [$db findMaster $mux_master] scan_out_mux_$chain]
    [$mux findITerm A0] connect $data
    [$mux findITerm A1] connect $chain_end
    [$mux findITerm S]  connect $test_mode
    [$mux findITerm X]  connect $net
    place_beside $mux $gate
    odb::dbInst_destroy $gate

    # The data inverter goes too if the old gate was its only load
    if {$inverter ne "NULL" && [llength [$inverted getITerms]] == 1} {
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $inverted
    }
}

set scan_enable  [pad_net u_pad_scan_en p2c]
set lockup_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous_net  [pad_net u_pad_cap_data_$chain p2c]
    set previous_flop NULL
    set head [lindex $chain_order($chain) 0]
    if {$flop_edge($head) ne "rise"} {
        error "chain $chain begins on a falling-edge flop, [$head getName]"
    }
    set previous_net [add_head_register $head $previous_net $chain]
    foreach inst $chain_order($chain) {
        if {$previous_flop ne "NULL" && $tree($inst) ne $tree($previous_flop)
                && $flop_edge($inst) eq $flop_edge($previous_flop)} {
            set previous_net [add_lockup $previous_flop $previous_net $chain]
        }
        [$inst findITerm SCD] connect $previous_net
        [$inst findITerm SCE] connect $scan_enable
        set previous_net [[$inst findITerm Q] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block scan_q_[$inst getId]]
            [$inst findITerm Q] connect $previous_net
        }
        set previous_flop $inst
    }
    rewire_scan_out $chain $previous_net
}
puts "lock-up latches: $lockup_count"
global_connect

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

detailed_placement

# Both mode pins are freed here, because repair leaves a net under case
# analysis alone and scan_en now reaches every flop
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}]
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Chain check and report
# ----------------------------------------------------------------------------

set chains [trace_all_chains]
file mkdir $::env(FLOW_REPORTS)
report_chains $chains [file join $::env(FLOW_REPORTS) scan_chains.rpt]
puts [exec cat [file join $::env(FLOW_REPORTS) scan_chains.rpt]]

estimate_parasitics -placement
report_design_area

save_stage 3_3_scan_stitch
