# ============================================================================
# make_bad_place.tcl : placed database that the placement gate must refuse
# ============================================================================

read_db $::env(FLOW_RESULTS)/3_1_place_global.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# An SRAM moved onto its neighbour
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set moved [lindex $macros 0]
set target [[lindex $macros 1] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 10 * $dbu}] [$target yMin]
$moved setPlacementStatus FIRM

# A register whose clock pin is left open, so its data pin is unconstrained
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}

# A cell whose ground pin is left open
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VSS] ne "NULL"} {
        [$inst findITerm VSS] disconnect
        break
    }
}

write_db $::env(FLOW_RESULTS)/bad_place.odb
