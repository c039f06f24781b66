# ============================================================================
# shift_hold.tcl : hold repair in scan shift mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The shift mode clocks every tree from clk, so chains and capture cycles
# cross trees and the tester's inputs meet registers with no input delay.
# Its constraints are read alone, since they redefine the clocks.
set ::clock_tree_built 1
read_db [file join $results_dir 4_1_cts.odb]
read_liberty_corners
read_sdc [file join $flow_root flow constraints fbc_shift.sdc]
source $platform_dir/setRC.tcl

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Each scan-in pad (cap_data[7:0]) feeds a capture FIFO input register's D
# pin and a chain's head register. The D pin needs delay in this mode, since
# the tester's inputs have 0 ns of hold against clk at the pin and the trees
# reach the registers 1.9 ns later at the fast corner; the head register
# takes its bit on the falling edge and needs none (R14). Before the head
# registers the chain's first scan data pin needed more than the D pin, and
# repaired on the shared net that need landed on the D pin too, where the
# functional mode's cap_clk setup has no room for it (R4: -0.89 ns at global
# route). The nets from the pad to the first split are therefore held
# from hold repair, each register pin on them gets a buffer of its own, and
# each branch is repaired for its own need.
proc pad_core_net {pad_name} {
    set inst [[ord::get_db_block] findInst $pad_name]
    if {$inst eq "NULL"} {
        error "no pad $pad_name"
    }
    return [[$inst findITerm p2c] getNet]
}

set held_nets {}
set split_buffers 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [pad_core_net u_pad_cap_data_$chain]
    # Down the single-load buffers to the first net with more than one load
    while 1 {
        lappend held_nets [$net getName]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            break
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    # Every register pin on the held net gets a buffer of its own, so that
    # hold repair can reach it
    set k 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins $pin \
                -buffer_name scan_in_split_${chain}_$k -net_name scan_in_split_${chain}_$k
            incr k
            incr split_buffers
        }
    }
}
puts "scan-in nets held from hold repair: [llength $held_nets], split buffers: $split_buffers"
if {[llength $held_nets] < 8} {
    error "expected at least one held net for each of the 8 scan-in pads"
}
foreach name $held_nets {
    set_dont_touch [get_nets $name]
}
estimate_parasitics -placement

repair_timing -hold -hold_margin $cts_hold_margin -verbose

foreach name $held_nets {
    unset_dont_touch [get_nets $name]
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay max -digits 3
report_design_area

save_stage 4_2_shift_hold
