# ============================================================================
# pdn.tcl : core ring, straps, rails and SRAM grid
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 2_3_scan_replace
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: ring joined to the eight core pads, rails and top straps. Metal5
# stays off the core grid: its straps block the rails' via stacks, and the
# bands need its tracks for the row buses.
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $core_ring_width -spacings $core_ring_spacing -core_offsets $core_ring_offset \
    -connect_to_pads

# The rails end at the core edge. Run into the ring, each rail's last few
# micrometres carried current from the ring into the outermost strap, since
# that strap's middle sits lower than the ring beside it: 1.53 times the
# electromigration bar at the east edge and 1.42 at the west edge (R5). The
# outermost upright straps of each net stand at most about half their pitch
# inside the edges (settings.tcl), so the end cells are fed along rail
# pieces no longer than those between straps.
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $rail_strap_pitch \
    -offset $rail_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid: Metal5 across the upright Metal4 supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary \
    -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Ring to the north and south core pads
# ----------------------------------------------------------------------------

# The ring reaches the pad rails only on the west and east sides. On the
# north and south sides each core supply pad gets a strap on the layer of
# its own rail: VDD on TopMetal2 from the outer ring, VSS on TopMetal1 as an
# extension of a VSS strap that already crosses the inner ring.
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

proc net_boxes {net layer type} {
    set found {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] eq $type} {
                lappend found $box
            }
        }
    }
    return $found
}

proc add_strap {net layer x0 y0 x1 y1} {
    set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
    odb::dbSBox_create $swire [$::tech findLayer $layer] \
        [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
}

set pad_strap_width [expr {round($pad_strap_width_um * $dbu)}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set pad [$inst getBBox]
    if {[$pad yMin] >= [$core yMax]} {
        set side north
        set edge [$pad yMin]
        set inward -1
    } elseif {[$pad yMax] <= [$core yMin]} {
        set side south
        set edge [$pad yMax]
        set inward 1
    } else {
        continue
    }
    set centre [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set depth  [expr {-$inward}]

    if {$master eq "sg13g2_IOPadVdd"} {
        # Rail 23.5 to 38.5 um into the pad on TopMetal2, beyond the VSS rail
        set ring NULL
        foreach box [net_boxes VDD TopMetal2 RING] {
            if {($side eq "north" && [$box yMin] > [$core yMax]) || ($side eq "south" && [$box yMax] < [$core yMin])} {
                set ring $box
            }
        }
        foreach box [net_boxes VSS TopMetal2 RING] {
            if {$ring ne "NULL" && ($side eq "north" && [$box yMin] > [$ring yMin] || $side eq "south" && [$box yMax] < [$ring yMax])} {
                error "the VSS ring lies outside the VDD ring on the $side side"
            }
        }
        if {$ring eq "NULL"} {
            error "no VDD ring on the $side side"
        }
        set start [expr {$side eq "north" ? [$ring yMin] : [$ring yMax]}]
        add_strap VDD TopMetal2 [expr {$centre - $pad_strap_width / 2}] $start \
            [expr {$centre + $pad_strap_width / 2}] [expr {$edge + $depth * round(30.0 * $dbu)}]
    } else {
        # Rail 2 to 20 um into the pad on TopMetal1, the layer of the VSS straps
        set strap NULL
        foreach box [net_boxes VSS TopMetal1 STRIPE] {
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            if {abs($middle - $centre) < ([$pad xMax] - [$pad xMin]) / 2 - $pad_strap_width / 2} {
                set strap $box
            }
        }
        if {$strap eq "NULL"} {
            error "no VSS strap under [$inst getName]"
        }
        set middle [expr {([$strap xMin] + [$strap xMax]) / 2}]
        set start  [expr {$side eq "north" ? [$strap yMax] : [$strap yMin]}]
        add_strap VSS TopMetal1 [expr {$middle - $pad_strap_width / 2}] \
            [expr {$start + $inward * round(1.0 * $dbu)}] \
            [expr {$middle + $pad_strap_width / 2}] [expr {$edge + $depth * round(11.0 * $dbu)}]
    }
    puts "strap to [$inst getName] on the $side side"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_4_pdn
