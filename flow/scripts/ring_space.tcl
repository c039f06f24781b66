# ============================================================================
# ring_space.tcl : space between the two core rings on TopMetal2
# ============================================================================

# The core rings are 10 um wide, and the grid stage draws them 3 um apart.
# On TopMetal2, which carries the north and south sides, the kit's rule
# TM2.bR asks for 5 um between lines when one of them is wider than 5 um
# and they run side by side for more than 50 um. The grid stage is left as
# it is, since every stage after it would then run again; final.tcl calls
# space_ring_sides on the routed database instead. It moves the outer
# ring's side outwards until the gap is wide enough, and takes with it what
# joins that side: the TopVia2 arrays inside it move with it, and the same
# net's TopMetal1 wires that end inside it (the upright ring sides and
# straps) are lengthened by the same amount. The same net's pad straps on
# TopMetal2, which start at the side's inner edge, start at its new inner
# edge. Signals route on Metal1 to Metal5, so no signal wire is touched.

# Ring boxes of a net on a layer
proc ring_space_rings {block net_name layer_name} {
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "RING" && [[$box getTechLayer] getName] eq $layer_name} {
                lappend found $box
            }
        }
    }
    return $found
}

# Box corners along the axis that crosses a side: y for a horizontal side,
# x for an upright one
proc ring_space_span {box axis} {
    if {$axis eq "y"} {
        return [list [$box yMin] [$box yMax]]
    }
    return [list [$box xMin] [$box xMax]]
}

proc ring_space_along {box axis} {
    if {$axis eq "y"} {
        return [list [$box xMin] [$box xMax]]
    }
    return [list [$box yMin] [$box yMax]]
}

# A box with its span along the crossing axis replaced
proc ring_space_box {box axis low high} {
    if {$axis eq "y"} {
        return [list [$box xMin] $low [$box xMax] $high]
    }
    return [list $low [$box yMin] $high [$box yMax]]
}

# Move one ring side by shift database units across its own length, with
# the vias inside it, and lengthen or shorten the same net's wires that end
# in it. Returns the lines of the log.
proc ring_space_move {block net_name side axis shift} {
    set log {}
    lassign [ring_space_span $side $axis] low high
    lassign [ring_space_along $side $axis] along0 along1
    set layer [$side getTechLayer]
    # Edge that moves away from the core, and the one that faces it
    if {$shift < 0} {
        set outward $low
        set inward  $high
    } else {
        set outward $high
        set inward  $low
    }
    set net [$block findNet $net_name]
    set moves {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {$box eq $side} {
                continue
            }
            lassign [ring_space_span $box $axis] b0 b1
            lassign [ring_space_along $box $axis] a0 a1
            # Only what lies across the side's length
            if {$a1 <= $along0 || $a0 >= $along1 || $b1 < $low || $b0 > $high} {
                continue
            }
            if {[$box isVia]} {
                if {$b0 >= $low && $b1 <= $high} {
                    lappend moves [list via $swire $box]
                }
                continue
            }
            set wire_end [expr {$shift < 0 ? $b0 : $b1}]
            set wire_start [expr {$shift < 0 ? $b1 : $b0}]
            if {[$box getTechLayer] ne $layer} {
                # A wire of the other layer that ends inside the side
                if {$wire_end >= $low && $wire_end <= $high} {
                    lappend moves [list lengthen $swire $box]
                }
            } elseif {$wire_start == $inward && ($shift < 0 ? $b0 < $low : $b1 > $high)} {
                # A wire of the side's layer that starts at its inner edge and
                # leaves it outwards: a pad strap
                lappend moves [list start $swire $box]
            } elseif {$b0 >= $low && $b1 <= $high} {
                lappend moves [list wire $swire $box]
            } else {
                error "ring_space: [$box getTechLayer] wire of $net_name across the side that it cannot follow:\
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    lappend moves [list wire [$side getSWire] $side]

    set counts [dict create via 0 lengthen 0 start 0 wire 0]
    foreach move $moves {
        lassign $move kind swire box
        set type [$box getWireShapeType]
        lassign [ring_space_span $box $axis] b0 b1
        switch $kind {
            via {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                if {$axis eq "y"} {
                    incr y $shift
                } else {
                    incr x $shift
                }
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $via $x $y $type
            }
            lengthen {
                set coords [expr {$shift < 0 ? [ring_space_box $box $axis [expr {$b0 + $shift}] $b1] \
                                              : [ring_space_box $box $axis $b0 [expr {$b1 + $shift}]]}]
                set box_layer [$box getTechLayer]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $box_layer {*}$coords $type
            }
            start {
                set coords [expr {$shift < 0 ? [ring_space_box $box $axis $b0 [expr {$b1 + $shift}]] \
                                              : [ring_space_box $box $axis [expr {$b0 + $shift}] $b1]}]
                set box_layer [$box getTechLayer]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $box_layer {*}$coords $type
            }
            wire {
                set coords [ring_space_box $box $axis [expr {$b0 + $shift}] [expr {$b1 + $shift}]]
                set box_layer [$box getTechLayer]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $box_layer {*}$coords $type
            }
        }
        dict incr counts $kind
    }
    return [dict get $counts via],[dict get $counts lengthen],[dict get $counts start],[dict get $counts wire]
}

# Every pair of parallel ring sides of VDD and VSS on the layer closer than
# space_um: the outer one moves out. Each move is printed, and the gaps are
# measured again at the end; a gap still under space_um, or a wire of
# another net on the layer closer than space_um to a moved side, stops the
# stage.
proc space_ring_sides {block layer_name space_um} {
    set dbu   [$block getDbUnitsPerMicron]
    set space [expr {round($space_um * $dbu)}]
    set core  [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set nets {VDD VSS}
    # The pairs are found first and moved after, since a move replaces the
    # side's box and the boxes of the wires that join it
    set pending {}
    foreach box_a [ring_space_rings $block VDD $layer_name] {
        foreach box_b [ring_space_rings $block VSS $layer_name] {
            foreach axis {y x} {
                # Sides that run across this axis, side by side
                set across_a [expr {$axis eq "y" ? [$box_a getDX] > [$box_a getDY] : [$box_a getDY] > [$box_a getDX]}]
                set across_b [expr {$axis eq "y" ? [$box_b getDX] > [$box_b getDY] : [$box_b getDY] > [$box_b getDX]}]
                if {!$across_a || !$across_b} {
                    continue
                }
                lassign [ring_space_along $box_a $axis] a0 a1
                lassign [ring_space_along $box_b $axis] c0 c1
                if {min($a1, $c1) - max($a0, $c0) <= 0} {
                    continue
                }
                lassign [ring_space_span $box_a $axis] p0 p1
                lassign [ring_space_span $box_b $axis] q0 q1
                set gap [expr {max($q0 - $p1, $p0 - $q1)}]
                if {$gap <= 0 || $gap >= $space} {
                    continue
                }
                set centre [expr {$axis eq "y" ? $centre_y : $centre_x}]
                set mid_a [expr {($p0 + $p1) / 2}]
                set mid_b [expr {($q0 + $q1) / 2}]
                if {abs($mid_a - $centre) > abs($mid_b - $centre)} {
                    set outer $box_a
                    set outer_net VDD
                    set outer_mid $mid_a
                } else {
                    set outer $box_b
                    set outer_net VSS
                    set outer_mid $mid_b
                }
                set shift [expr {($space - $gap) * ($outer_mid > $centre ? 1 : -1)}]
                lappend pending [list $outer_net $axis $gap $shift $outer_mid \
                    [list [$outer xMin] [$outer yMin] [$outer xMax] [$outer yMax]]]
            }
        }
    }
    set moved 0
    foreach entry $pending {
        lassign $entry outer_net axis gap shift outer_mid coords
        set outer NULL
        foreach box [ring_space_rings $block $outer_net $layer_name] {
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $coords} {
                set outer $box
            }
        }
        if {$outer eq "NULL"} {
            error "ring_space: the $outer_net ring side at $coords was moved twice"
        }
        set counts [ring_space_move $block $outer_net $outer $axis $shift]
        puts [format "ring side %s %s at %s %.2f to %.2f: gap %.2f um, moved %+.2f um (vias, lengthened, pad straps, wires: %s)" \
            $outer_net $layer_name $axis [expr {$outer_mid / double($dbu)}] \
            [expr {($outer_mid + $shift) / double($dbu)}] [expr {$gap / double($dbu)}] \
            [expr {$shift / double($dbu)}] $counts]
        incr moved
    }

    # Measure again: every pair of ring sides, and every other net's wire on
    # the layer against a moved side
    foreach box_a [ring_space_rings $block VDD $layer_name] {
        foreach box_b [ring_space_rings $block VSS $layer_name] {
            foreach axis {y x} {
                lassign [ring_space_along $box_a $axis] a0 a1
                lassign [ring_space_along $box_b $axis] c0 c1
                if {min($a1, $c1) - max($a0, $c0) <= 0} {
                    continue
                }
                lassign [ring_space_span $box_a $axis] p0 p1
                lassign [ring_space_span $box_b $axis] q0 q1
                set gap [expr {max($q0 - $p1, $p0 - $q1)}]
                if {$gap > 0 && $gap < $space} {
                    error "ring_space: VDD and VSS ring sides on $layer_name still [expr {$gap / double($dbu)}] um apart"
                }
            }
        }
    }
    foreach side_net $nets {
        foreach side [ring_space_rings $block $side_net $layer_name] {
            foreach net [$block getNets] {
                if {[$net getName] eq $side_net} {
                    continue
                }
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        if {[$box isVia] || [$box getTechLayer] ne [$side getTechLayer]} {
                            continue
                        }
                        if {[$box getWireShapeType] eq "RING"} {
                            continue
                        }
                        set dx [expr {max([$box xMin] - [$side xMax], [$side xMin] - [$box xMax], 0)}]
                        set dy [expr {max([$box yMin] - [$side yMax], [$side yMin] - [$box yMax], 0)}]
                        set run_x [expr {min([$box xMax], [$side xMax]) - max([$box xMin], [$side xMin])}]
                        set run_y [expr {min([$box yMax], [$side yMax]) - max([$box yMin], [$side yMin])}]
                        if {($dx == 0 && $dy < $space && $run_x > 50 * $dbu) || ($dy == 0 && $dx < $space && $run_y > 50 * $dbu)} {
                            error "ring_space: [$net getName] wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
                                closer than $space_um um to the $side_net ring on $layer_name"
                        }
                    }
                }
            }
        }
    }
    puts "ring sides moved on $layer_name: $moved"
    return $moved
}
