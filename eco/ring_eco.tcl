# ============================================================================
# ring_eco.tcl : ring status patch on the routed database
# ============================================================================

# The patched ring takes the BIST flags from neither of the first two status
# updates after a datapath reset command, and disarms on a start that comes
# with a reset. The cones of the changed and new registers, listed by
# ring_cones.py from the patched netlist, are built in the routed database
# of the closure stage. Each changed register's D pin moves to its new cone,
# and the old cone is swept where nothing else reads it. The two new
# registers are scan flops, one each at the tail of a ring register in
# chains 3 and 4, which are one flop shorter than chains 0 to 2.

source [file join [file dirname [info script]] .. flow scripts load.tcl]
source [file join $flow_root flow scripts eco_procs.tcl]
source [file join $flow_root flow scripts closure_procs.tcl]

foreach name {ECO_START ECO_PATCH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ring_eco.tcl needs $name"
    }
}

set ::clock_tree_built 1
load_stage $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
set_routing_layers -clock  [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_false_path -to [get_ports {res_data* res_valid}]

set template [$block findInst {u_core/u_ring/bist_armed\[0\]$_DFFE_PN0P_}]
if {$template eq "NULL"} {
    error "ring_eco: no template register"
}
set before [cell_state]
set spef [file join $::env(FLOW_REPORTS) ring_eco_start.spef]
extract_stage $::env(ECO_START) $spef
puts "before the patch"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Scan chains before the patch
# ----------------------------------------------------------------------------

# The chain procedures name their net_driver as the repairs' procedures do,
# with another result, so those are read again after the trace
source [file join $flow_root checks scan scan_chains.tcl]
set chain_flops [dict create]
set ring_flops [dict create]
set ring_root [clock_source $template]
dict for {chain trace} [trace_all_chains] {
    set names {}
    foreach flop [dict get $trace flops] {
        lappend names [$flop getName]
        if {[clock_source $flop] eq $ring_root} {
            dict set ring_flops [$flop getName] 1
        }
    }
    dict set chain_flops $chain $names
}
source [file join $flow_root flow scripts eco_procs.tcl]

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------

# The synthesis maps buffers that the routed stages do not use
set master_map {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}

proc patch_net {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        new {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $reference 1]]
            }
            return $net
        }
        db {
            lassign $reference kind inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "ring_eco: no cell $inst_name in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "ring_eco: $inst_name/$pin has no net"
            }
            return $net
        }
        default {
            error "ring_eco: unknown reference $reference"
        }
    }
}

set new_cells {}
set old_net_names {}
set new_registers {}
# A new register's clock, reset and scan enable come from the net of the
# ring's registers nearest the template that has fewer than eight loads
proc pick_net {pin pattern} {
    set block [ord::get_db_block]
    lassign [$::template getLocation] template_x template_y
    set best {}
    foreach inst [$block getInsts] {
        if {![string match u_core/u_ring/* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match $pattern [$net getName]]} {
            continue
        }
        if {[llength [net_loads $net]] > 7} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $template_x) + abs($y - $template_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "ring_eco: no net of $pin with room for a register"
    }
    return [lindex $best 1]
}

set source [open $::env(ECO_PATCH)]
while {[gets $source line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    switch [lindex $line 0] {
        cell {
            lassign $line kind name master pins
            set master [string map $master_map $master]
            if {[$block findInst $name] ne "NULL"} {
                error "ring_eco: $name already stands in the database"
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            foreach {pin reference} $pins {
                [$inst findITerm $pin] connect [patch_net $reference]
            }
            lappend new_cells $inst
        }
        register {
            lassign $line kind name master reference
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set master [string map $master_map $master]
                set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                foreach {pin pattern} {CLK *ring_clock* RESET_B * SCE *} {
                    set net [pick_net $pin $pattern]
                    [$inst findITerm $pin] connect $net
                    puts "ring_eco: $name $pin on [$net getName]"
                }
                regsub {\$_.*$} $name {} q_name
                [$inst findITerm Q] connect [odb::dbNet_create $block $q_name]
                lappend new_cells $inst
                lappend new_registers $inst
            } else {
                set d_pin [$inst findITerm D]
                lappend old_net_names [[$d_pin getNet] getName]
                $d_pin disconnect
            }
            [$inst findITerm D] connect [patch_net $reference]
        }
        default {
            error "ring_eco: unparsed line '$line'"
        }
    }
}
close $source
puts "ring_eco: [llength $new_cells] cells made, [llength $new_registers] of them registers,\
      [llength $old_net_names] registers moved to new cones"

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------

# A combinational cell whose output nobody reads goes, and so in turn do
# the cells that only it read
proc is_sequential {master} {
    return [expr {[string match *df* $master] || [string match *dll* $master] || [string match *lgcp* $master]}]
}

set swept 0
set stack $old_net_names
while {[llength $stack]} {
    set net [$block findNet [lindex $stack end]]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isPad] || [is_sequential [$master getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stack [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
        incr swept
    }
    odb::dbNet_destroy $net
}
puts "ring_eco: $swept cells of the old cones swept"

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

# Liberty's fanout limit is 8. On each net that the patch made or joined,
# loads beyond it go to sg13g2_buf_2 cells of eight loads each, the patch's
# own loads first
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set fanout_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set fanout_nets [$net getName] 1
        }
    }
}
set fanout_buffers 0
foreach name [dict keys $fanout_nets] {
    set net [$block findNet $name]
    set loads [net_loads $net]
    set count [llength $loads]
    if {$count <= 8 || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            error "ring_eco: clock net $name has $count loads"
        }
    }
    set movable {}
    foreach iterm $loads {
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend movable $iterm
        }
    }
    foreach iterm $loads {
        if {$iterm ni $movable} {
            lappend movable $iterm
        }
    }
    set moved 1
    while {$count - $moved + ($moved + 7) / 8 > 8} {
        incr moved
    }
    set movable [lrange $movable 0 [expr {$moved - 1}]]
    for {set first 0} {$first < $moved} {incr first 8} {
        incr fanout_buffers
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] u_core/u_ring/eco_fanout_$fanout_buffers]
        set out [odb::dbNet_create $block u_core/u_ring/eco_fanout_net_$fanout_buffers]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        foreach iterm [lrange $movable $first [expr {$first + 7}]] {
            $iterm disconnect
            $iterm connect $out
        }
        lappend new_cells $buffer
    }
}
puts "ring_eco: $fanout_buffers fanout buffers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new register goes after the ring register nearest the template, in
# a chain of its own, between two registers of the ring clock
lassign [$template getLocation] template_x template_y
set used_chains {}
foreach register $new_registers {
    set best {}
    dict for {chain names} $chain_flops {
        if {$chain in $used_chains || [llength $names] != 2342} {
            continue
        }
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            set head [lindex $names $index]
            set tail_name [lindex $names [expr {$index + 1}]]
            if {![string match u_core/u_ring/* $head] || ![dict exists $ring_flops $head]
                || ![dict exists $ring_flops $tail_name]} {
                continue
            }
            set tail [$block findInst $tail_name]
            lassign [$tail getLocation] x y
            set distance [expr {abs($x - $template_x) + abs($y - $template_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $tail]
            }
        }
    }
    if {$best eq ""} {
        error "ring_eco: no chain of 2342 flops with two ring registers in a row is left for [$register getName]"
    }
    lassign $best distance chain tail
    lappend used_chains $chain
    set tail_scan [$tail findITerm SCD]
    set scan_net [$tail_scan getNet]
    [$register findITerm SCD] connect $scan_net
    $tail_scan disconnect
    $tail_scan connect [[$register findITerm Q] getNet]
    puts "ring_eco: [$register getName] into chain $chain ahead of [$tail getName]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets, three
# times over, so that cells between new cells follow them
foreach round {1 2 3} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
                    continue
                }
                lassign [$cell getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "ring_eco: [$inst getName] has no placed neighbour"
    }
}
global_connect
legalize_changed $before

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Read on the old wires, where the patch's nets have none, so the margin is
# wider than the closure stage's
set hold_margin 0.08
set needs [hold_endpoints $hold_margin]
puts "ring_eco: [dict size $needs] functional endpoints under $hold_margin ns"
set edited [file join $::results_dir 5_4_ring_eco_edit.odb]
set shift_list [file join $::env(FLOW_REPORTS) ring_eco_shift_hold.txt]
write_db $edited
exec env FLOW_RESULTS=$::results_dir CLOSURE_DB=$edited CLOSURE_SPEF=$spef CLOSURE_MARGIN=$hold_margin \
    CLOSURE_LIST=$shift_list openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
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
        puts [format "ring_eco: %s at %.3f ns of hold left, %.3f ns of setup" $pin $slack $setup]
        continue
    }
    set cell [delay_load_pin $pin $master]
    puts [format "ring_eco: %s at %.3f ns of hold, %.3f ns of setup: %s %s" $pin $slack $setup [$cell getName] $master]
    incr delays
}
puts "ring_eco: $delays delay cells"

# ----------------------------------------------------------------------------
# Legalization and reroute
# ----------------------------------------------------------------------------

dict for {name net} $::closure_nets {
    if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach name $old_net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
legalize_changed $before
reroute_changed $before ring_eco
save_stage 5_4_closure

extract_stage 5_4_closure [file join $::env(FLOW_REPORTS) ring_eco_rerouted.spef]
puts "after the patch"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
