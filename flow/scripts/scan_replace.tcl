# ============================================================================
# scan_replace.tcl : scan flops in place of plain flops
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 2_2_macro_place
set block [ord::get_db_block]

# Replacement must come before the grid, since scan_replace crashes on a
# database with supply stripes. Chains are stitched after placement.
proc count_flops {} {
    set plain 0
    set scan  0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr scan
        } elseif {[string match sg13g2_df* $master]} {
            incr plain
        }
    }
    return [list $plain $scan]
}

puts "flops before: plain [lindex [count_flops] 0], scan [lindex [count_flops] 1]"

set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

lassign [count_flops] plain scan
puts "flops after: plain $plain, scan $scan"
if {$plain > 0} {
    error "$plain flops have no scan equivalent"
}

save_stage 2_3_scan_replace
