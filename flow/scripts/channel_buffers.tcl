# ============================================================================
# channel_buffers.tcl : buffers beside SRAMs for nets across them
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 3_3_scan_stitch
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]

# SRAMs block Metal1 to Metal4, and the global router routes a net with
# pins on both sides of an SRAM straight over it rather than round it,
# which leaves overflow that it cannot remove. Each such net gets a buffer
# beside the SRAM, which takes the pins on the far side, so that both parts
# pass the SRAM only through the channel beside it.
set channel_master [$db findMaster sg13g2_buf_4]

# ----------------------------------------------------------------------------
# SRAMs and the nets across them
# ----------------------------------------------------------------------------

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc is_clock {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# A net crosses an SRAM when it has pins at or beyond both long edges and
# its pins span part of the SRAM's width. The SRAM's own pins on its edge
# count on that side. Each such net gets a buffer that takes the pins on
# the side away from the driver, at one of the SRAM's short sides: where
# that side is a channel without rows (beside bank 1 and the cluster row),
# at the channel's mouth on the far side, spread over the channel's width,
# so that the driver's part runs down the channel and the far part starts
# beyond the row; elsewhere just outside the keep-out, spread over the
# SRAM's height and three columns. Run R4's trial routes before the tree
# gave 6,077 overflow with the buffers beside the SRAMs and 1,912 with them
# at the mouths. A channel buffer's own input is not counted, since its net
# reaches it through the channel; a net across two stacked SRAMs that
# still crosses one is split again in the next pass. The buffers of one
# channel share its tracks, so each net takes the end whose distance plus
# a charge for the buffers already there is the smaller.
set channel_load [dict create]
set channel_charge 1.5
proc channel_key {x} {
    return [expr {int(round($x / 50.0))}]
}
# Channels without rows (flow/scripts/macro_place.tcl): the blockages that
# meet no SRAM
set channel_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set meets_sram 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set ibox [$inst getBBox]
        if {[$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin] && [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
            set meets_sram 1
            break
        }
    }
    if {!$meets_sram} {
        lappend channel_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
puts "channels without rows: [llength $channel_boxes]"

# The channel beside an SRAM end: the box next to it on that side whose
# height takes in the SRAM's middle
proc channel_box {side x y} {
    set best {}
    set best_gap 1e9
    foreach box $::channel_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y < $by0 || $y > $by1} {
            continue
        }
        set gap [expr {$side eq "left" ? $x - $bx1 : $bx0 - $x}]
        if {$gap >= -1.0 && $gap < $best_gap} {
            set best $box
            set best_gap $gap
        }
    }
    return $best
}

set added 0
for {set pass 0} {$pass < 3} {incr pass} {
    set pass_added 0
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} {
            continue
        }
        set box [$sram getBBox]
        set x0 [expr {[$box xMin] / double($dbu) - $macro_keepout}]
        set x1 [expr {[$box xMax] / double($dbu) + $macro_keepout}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set middle [expr {($y0 + $y1) / 2.0}]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
                continue
            }
            set driver NULL
            set above {}
            set below {}
            set sum_x 0.0
            set low_x  1e9
            set high_x -1e9
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
                # A channel buffer's input stands at a channel's mouth, so
                # the net reaches it through the channel
                if {[string match channel_buffer_* [[$iterm getInst] getName]]} {
                    continue
                }
                lassign [pin_xy $iterm] x y
                set low_x  [expr {min($low_x, $x)}]
                set high_x [expr {max($high_x, $x)}]
                if {$y >= $y1 - $macro_keepout} {
                    lappend above $iterm
                    set sum_x [expr {$sum_x + $x}]
                } elseif {$y <= $y0 + $macro_keepout} {
                    lappend below $iterm
                    set sum_x [expr {$sum_x + $x}]
                }
            }
            if {$driver eq "NULL" || ![llength $above] || ![llength $below] || [is_clock $net]
                || $high_x < $x0 || $low_x > $x1} {
                continue
            }
            lassign [pin_xy $driver] driver_x driver_y
            set far [expr {$driver_y > $middle ? $below : $above}]
            set mean_x [expr {$sum_x / ([llength $above] + [llength $below])}]
            set left_key  [channel_key [expr {$x0 - 8.0}]]
            set right_key [channel_key [expr {$x1 + 8.0}]]
            set left_load  [expr {[dict exists $channel_load $left_key] ? [dict get $channel_load $left_key] : 0}]
            set right_load [expr {[dict exists $channel_load $right_key] ? [dict get $channel_load $right_key] : 0}]
            set left_cost  [expr {abs($mean_x - $x0) + $channel_charge * $left_load}]
            set right_cost [expr {abs($x1 - $mean_x) + $channel_charge * $right_load}]
            if {$left_cost <= $right_cost} {
                set slot $left_load
                set side_x [expr {$x0 - 8.0 - 6.0 * ($slot % 3)}]
                dict set channel_load $left_key [expr {$left_load + 1}]
            } else {
                set slot $right_load
                set side_x [expr {$x1 + 8.0 + 6.0 * ($slot % 3)}]
                dict set channel_load $right_key [expr {$right_load + 1}]
            }
            set spread_y [expr {$y0 + 5.0 + (($slot * 37) % 100) / 100.0 * ($y1 - $y0 - 10.0)}]
            # Where the channel has no rows, the buffer stands at its mouth
            # on the far side, spread over the channel's width and four rows
            set box [channel_box [expr {$left_cost <= $right_cost ? "left" : "right"}] \
                         [expr {$left_cost <= $right_cost ? $x0 : $x1}] $middle]
            if {[llength $box]} {
                lassign $box bx0 by0 bx1 by1
                set side_x [expr {$bx0 + 3.0 + (($slot * 37) % 100) / 100.0 * ($bx1 - $bx0 - 10.0)}]
                set rows_out [expr {4.0 + $row_height * ($slot % 4)}]
                set spread_y [expr {$driver_y > $middle ? $by0 - $rows_out : $by1 + $rows_out}]
            }

            set name "channel_buffer_${pass}_$pass_added"
            set buffer [odb::dbInst_create $block $channel_master $name]
            set output [odb::dbNet_create $block "${name}_net"]
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $buffer setLocation [expr {round($side_x * $dbu)}] [expr {round($spread_y * $dbu)}]
            $buffer setPlacementStatus PLACED
            incr pass_added
        }
    }
    puts "pass $pass: $pass_added channel buffers"
    incr added $pass_added
    if {!$pass_added} {
        break
    }
}
puts "channel buffers: $added"

# Kept through timing repair, which would otherwise take them out again as
# buffers that serve no load or slew
foreach inst [$block getInsts] {
    if {[string match channel_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_design_area

save_stage 3_4_channel_buffers
