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

# Cell and SRAM areas of the scan netlist, from which the core is derived
set dbu [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set file [open [file join $::env(FLOW_REPORTS) scan_area.txt] w]
puts $file [format "cell_area_um2  %.0f" $cell_area]
puts $file [format "macro_area_um2 %.0f" $macro_area]
close $file

save_stage 2_3_scan_replace
