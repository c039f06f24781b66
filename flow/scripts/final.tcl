# ============================================================================
# final.tcl : final database and DEF for streaming
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 5_5_trunk_widen

global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Space between the two core rings on TopMetal2
# ----------------------------------------------------------------------------

# The north and south sides of the rings stand 3 um apart, under the 5 um
# that TM2.bR asks beside a line wider than 5 um; the outer ring's sides move
# out by 2 um (ring_space.tcl)
source [file join [file dirname [info script]] ring_space.tcl]
space_ring_sides [ord::get_db_block] TopMetal2 5.0

# ----------------------------------------------------------------------------
# Gaps between top straps and the core ring
# ----------------------------------------------------------------------------

# A wide TopMetal strap that runs beside the ring of its own net closer than
# 5 um breaks TM1.bR or TM2.bR, as the last TopMetal2 strap on the north side
# does at 4.42 um. The gap is filled with the same net's metal, which makes
# strap and ring one shape.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set wide_space [expr {round(5.0 * $dbu)}]
set bridges 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rings {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} {
                continue
            }
            switch [$box getWireShapeType] {
                RING   { lappend rings $box }
                STRIPE { lappend straps $box }
            }
        }
    }
    foreach strap $straps {
        set layer [$strap getTechLayer]
        foreach ring $rings {
            if {[$ring getTechLayer] ne $layer} {
                continue
            }
            # Parallel along x: a horizontal strap under or over a horizontal ring side
            set x0 [expr {max([$strap xMin], [$ring xMin])}]
            set x1 [expr {min([$strap xMax], [$ring xMax])}]
            set y0 [expr {max([$strap yMin], [$ring yMin])}]
            set y1 [expr {min([$strap yMax], [$ring yMax])}]
            set box {}
            if {$x1 - $x0 > $wide_space && [$strap getDX] > [$strap getDY] && [$ring getDX] > [$ring getDY]} {
                set gap [expr {max([$ring yMin] - [$strap yMax], [$strap yMin] - [$ring yMax])}]
                if {$gap > 0 && $gap < $wide_space} {
                    set box [list $x0 [expr {min([$strap yMax], [$ring yMax])}] $x1 [expr {max([$strap yMin], [$ring yMin])}]]
                }
            } elseif {$y1 - $y0 > $wide_space && [$strap getDY] > [$strap getDX] && [$ring getDY] > [$ring getDX]} {
                set gap [expr {max([$ring xMin] - [$strap xMax], [$strap xMin] - [$ring xMax])}]
                if {$gap > 0 && $gap < $wide_space} {
                    set box [list [expr {min([$strap xMax], [$ring xMax])}] $y0 [expr {max([$strap xMin], [$ring xMin])}] $y1]
                }
            }
            if {[llength $box]} {
                set swire [odb::dbSWire_create $net ROUTED]
                odb::dbSBox_create $swire $layer {*}$box STRIPE
                puts [format "bridge %s %s %.2f %.2f %.2f %.2f" $net_name [$layer getName] \
                    {*}[lmap value $box {expr {$value / double($dbu)}}]]
                incr bridges
            }
        }
    }
}
puts "strap to ring bridges: $bridges"
report_design_area

# The DEF is written beside the technology file of the GDS stream, whose LEF
# paths count from this folder
write_def [file join $results_dir final.def]
save_stage final
