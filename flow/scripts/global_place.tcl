# ============================================================================
# global_place.tcl : clock gates and global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 2_4_pdn
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The gates stand in the RTL behind fbc_clock_gate, and the kit lists their
# cell as don't-use so that the resizer never picks it. Each test enable
# must come straight from the test_mode pad, or scan shift stops the clock.
set test_net NULL
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side ne "NULL"} {
        set test_net [$core_side getNet]
    }
}
if {$test_net eq "NULL"} {
    error "no pad on test_mode"
}

set gate_count 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    if {[$enable getNet] ne $test_net} {
        error "[$inst getName] has its test enable on [[$enable getNet] getName], not test_mode"
    }
    incr gate_count
}
puts "clock gates: $gate_count, test enables on [$test_net getName]"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]

global_placement -density [flow_config PLACE_DENSITY] -force_center_initial_place -skip_io

# The fence has placed its units. It is taken off again, since the buffers
# that repair and the trees add join no group, and legalization would push
# every one of them out of the band.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

save_stage 3_1_place_global
