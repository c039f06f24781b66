# ============================================================================
# trunk_widen.tcl : narrow clock trunk pieces redrawn at trunk width
# ============================================================================

# The router draws a trunk net at the default width within three track
# pitches of each pin, and this build has no option to stop it. Chains of
# such pieces longer than the pin access allowance of the trunk width check
# are redrawn on the trunk rule where the wider piece keeps the kit's
# spacing, so nothing is rerouted. This runs after the last reroute.

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_root checks trunk trunk_nets.tcl]

set start [clock milliseconds]
read_db [file join $::results_dir 5_4_closure.odb]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [expr {max([$tech getManufacturingGrid], 1)}]
set trunk_rule [$block findNonDefaultRule clock_trunk]

# Same allowance as the trunk width check
set access_um 5.0

# Spacing search margin and bin size
set margin [expr {int(0.6 * $dbu)}]
set bin    [expr {3 * $dbu}]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc required_width {layer} {
    set minimum [$layer getMinWidth]
    if {$minimum <= 0} {
        set minimum [$layer getWidth]
    }
    return [expr {2 * $minimum}]
}

proc inside_any {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Narrow pieces and vias, as the check reads them
proc wire_pieces {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pieces {}
    set vias {}
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set point [$shape cget -point]
                lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$point x] [$point y]]
                continue
            }
            set layer [$box getTechLayer]
            set width [expr {min([$box getDX], [$box getDY])}]
            if {$width >= [required_width $layer]} {
                continue
            }
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set near [expr {[inside_any $cells $x0 $y0] || [inside_any $cells $x1 $y1]}]
            lappend pieces [dict create layer [$layer getName] box [list $x0 $y0 $x1 $y1] width $width \
                long [expr {max([$box getDX], [$box getDY])}] near $near jid [$shape cget -junction_id]]
        }
    }
    return [list $pieces $vias]
}

proc chain_root {parents i} {
    while {[lindex $parents $i] != $i} {
        set i [lindex $parents $i]
    }
    return $i
}

# Chains of narrow pieces, joined as the check joins them
proc narrow_chains {pieces vias} {
    global access_um dbu
    set count [llength $pieces]
    set parents {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parents $i
    }
    set pairs {}
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $pieces $i]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set second [lindex $pieces $j]
            if {[dict get $first layer] eq [dict get $second layer] && [boxes_touch [dict get $first box] [dict get $second box]]} {
                lappend pairs $i $j
            }
        }
    }
    foreach via $vias {
        lassign $via bottom top x y
        set point [list $x $y $x $y]
        set lower {}
        set upper {}
        for {set i 0} {$i < $count} {incr i} {
            set piece [lindex $pieces $i]
            if {![boxes_touch [dict get $piece box] $point]} {
                continue
            }
            if {[dict get $piece layer] eq $bottom} {
                lappend lower $i
            } elseif {[dict get $piece layer] eq $top} {
                lappend upper $i
            }
        }
        foreach i $lower {
            foreach j $upper {
                lappend pairs $i $j
            }
        }
    }
    foreach {i j} $pairs {
        set a [chain_root $parents $i]
        set b [chain_root $parents $j]
        if {$a != $b} {
            lset parents $b $a
        }
    }

    array set members {}
    for {set i 0} {$i < $count} {incr i} {
        lappend members([chain_root $parents $i]) $i
    }
    set chains {}
    foreach root [lsort -integer [array names members]] {
        set length 0.0
        set near 0
        foreach i $members($root) {
            set piece [lindex $pieces $i]
            set length [expr {$length + [dict get $piece long] / double($dbu)}]
            set near [expr {$near || [dict get $piece near]}]
        }
        lappend chains [list $members($root) $length [expr {$near && $length <= $access_um + 1e-6}]]
    }
    return $chains
}

# Wire opcodes by path
proc decode_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set current {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set jid [$decoder getJunctionId]
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                if {[llength $current]} { lappend paths $current }
                set current [list [list PATH [$decoder getLayer] [$decoder getWireType]]]
            } \
            $odb::dbWireDecoder_JUNCTION {
                if {[llength $current]} { lappend paths $current }
                set current [list [list JUNCTION [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]]
            } \
            $odb::dbWireDecoder_SHORT {
                if {[llength $current]} { lappend paths $current }
                set current [list [list SHORT [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]]
            } \
            $odb::dbWireDecoder_VWIRE {
                if {[llength $current]} { lappend paths $current }
                set current [list [list VWIRE [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]]
            } \
            $odb::dbWireDecoder_RULE {
                lappend current [list RULE [$decoder getRule]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend current [list POINT {*}[$decoder getPoint] {} $jid]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend current [list POINT {*}[$decoder getPoint_ext] $jid]
            } \
            $odb::dbWireDecoder_VIA {
                lappend current [list VIA [$decoder getVia] $jid]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend current [list TECH_VIA [$decoder getTechVia] $jid]
            } \
            $odb::dbWireDecoder_RECT {
                lappend current [list RECT [$wire getData $jid] [$wire getData [expr {$jid + 1}]] \
                    [$wire getData [expr {$jid + 2}]] [$wire getData [expr {$jid + 3}]] [$decoder getLayer]]
            } \
            $odb::dbWireDecoder_ITERM {
                lappend current [list ITERM [$decoder getITerm]]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend current [list BTERM [$decoder getBTerm]]
            } \
            default {
                lappend current [list OTHER $opcode]
            }
    }
    if {[llength $current]} {
        lappend paths $current
    }
    return $paths
}

# Paths of one straight segment, by last junction
proc single_segments {paths} {
    set segments [dict create]
    foreach path $paths {
        lassign [lindex $path 0] kind layer
        set rule NULL
        set points {}
        set other 0
        foreach op [lrange $path 1 end] {
            switch -- [lindex $op 0] {
                RULE    { set rule [lindex $op 1] }
                POINT   { lappend points [lrange $op 1 4] }
                default { set other 1 }
            }
        }
        if {$kind ne "PATH" || $other || [llength $points] != 2} {
            foreach point $points {
                dict set segments [lindex $point 3] {}
            }
            continue
        }
        dict set segments [lindex $points 1 3] [list $layer $rule {*}[lrange [lindex $points 0] 0 2] {*}[lrange [lindex $points 1] 0 2]]
    }
    return $segments
}

# Segment box
proc segment_box {x0 y0 e0 x1 y1 e1 width} {
    set half [expr {$width / 2}]
    if {$y0 == $y1} {
        if {$x0 > $x1} {
            lassign [list $x1 $e1 $x0 $e0] x0 e0 x1 e1
        }
        return [list [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y0 + $half}]]
    }
    if {$y0 > $y1} {
        lassign [list $y1 $e1 $y0 $e0] y0 e0 y1 e1
    }
    return [list [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x0 + $half}] [expr {$y1 + $e1}]]
}

# Widened drawing of a narrow segment. A short piece gets longer extensions,
# on the manufacturing grid, so that it reads as wide.
proc widened_segment {segment} {
    global trunk_rule grid
    lassign $segment layer rule x0 y0 e0 x1 y1 e1
    set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
    if {$e0 eq ""} { set e0 [expr {$width / 2}] }
    if {$e1 eq ""} { set e1 [expr {$width / 2}] }
    set old [segment_box $x0 $y0 $e0 $x1 $y1 $e1 $width]
    set target [[$trunk_rule getLayerRule $layer] getWidth]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set short [expr {$target - ($length + $e0 + $e1)}]
    set wide_e0 $e0
    set wide_e1 $e1
    if {$short > 0} {
        set step [expr {(($short + 1) / 2 + $grid - 1) / $grid * $grid}]
        set wide_e0 [expr {$e0 + $step}]
        set wide_e1 [expr {$e1 + $step}]
    }
    set wide [segment_box $x0 $y0 $wide_e0 $x1 $y1 $wide_e1 $target]
    return [list $old $wide [list $x0 $y0 $wide_e0 $x1 $y1 $wide_e1 1] [list $x0 $y0 $e0 $x1 $y1 $e1]]
}

# Longest end part of a refused piece that fits at the trunk width. The
# rest stays at the default width and runs 0.1 um into the wide part.
proc split_segment {net layer ends} {
    global trunk_rule grid dbu
    lassign $ends x0 y0 e0 x1 y1 e1
    if {$x0 != $x1 && $y0 != $y1 || ($x0 == $x1 && $y0 == $y1)} {
        return {}
    }
    set target [[$trunk_rule getLayerRule $layer] getWidth]
    set half [expr {[$layer getWidth] / 2}]
    set step [expr {max($grid, $dbu / 20 / $grid * $grid)}]
    set horizontal [expr {$y0 == $y1}]
    set a [expr {$horizontal ? $x0 : $y0}]
    set b [expr {$horizontal ? $x1 : $y1}]
    set sign [expr {$b > $a ? 1 : -1}]
    set length [expr {abs($b - $a)}]
    set best {}
    set best_wide 0
    foreach side {end start} {
        for {set cut $step} {$cut < $length} {incr cut $step} {
            if {$side eq "end"} {
                set split [expr {$a + $sign * $cut}]
                set wide_length [expr {$length - $cut + $e1}]
            } else {
                set split [expr {$b - $sign * $cut}]
                set wide_length [expr {$length - $cut + $e0}]
            }
            if {$wide_length < $target || $wide_length <= $best_wide} {
                break
            }
            lassign [expr {$horizontal ? [list $split $y0] : [list $x0 $split]}] sx sy
            if {$side eq "end"} {
                set narrow [list $x0 $y0 $e0 $sx $sy $half 0]
                set wide   [list $sx $sy 0 $x1 $y1 $e1 1]
                set narrow_length [expr {$cut + $e0 + $half}]
            } else {
                set wide   [list $x0 $y0 $e0 $sx $sy 0 1]
                set narrow [list $sx $sy $half $x1 $y1 $e1 0]
                set narrow_length [expr {$cut + $e1 + $half}]
            }
            set box [segment_box {*}[lrange $wide 0 5] $target]
            if {![dict size [conflicts $net $layer $box]]} {
                set best_wide $wide_length
                set best [list $narrow_length [expr {$side eq "end" ? [list $narrow $wide] : [list $wide $narrow]}] $box]
                break
            }
        }
    }
    return $best
}

proc bin_keys {layer box {grow 0}} {
    global bin
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set bx [expr {($x0 - $grow) / $bin}]} {$bx <= ($x1 + $grow) / $bin} {incr bx} {
        for {set by [expr {($y0 - $grow) / $bin}]} {$by <= ($y1 + $grow) / $bin} {incr by} {
            lappend keys $layer,$bx,$by
        }
    }
    return $keys
}

# Shapes in candidate windows
proc index_shape {owner layer box} {
    global window shapes
    foreach key [bin_keys $layer $box] {
        if {[info exists window($key)]} {
            lappend shapes($key) [list $owner $box]
        }
    }
}

proc index_wire {net} {
    set owner [$net getName]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                index_shape $owner [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getVia]
            }
            set point [$shape cget -point]
            index_via $owner $via [$point x] [$point y]
        }
    }
}

proc index_via {owner via x y} {
    foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        index_shape $owner [$layer getName] [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
}

proc index_patches {net} {
    set owner [$net getName]
    foreach path [decode_wire [$net getWire]] {
        set x 0
        set y 0
        foreach op $path {
            switch -- [lindex $op 0] {
                POINT {
                    lassign $op kind x y
                }
                RECT {
                    lassign $op kind dx0 dy0 dx1 dy1 layer
                    index_shape $owner [$layer getName] [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                }
            }
        }
    }
}

# Master shapes placed by orientation
proc place_point {orient offset x y} {
    lassign $offset ox oy
    switch -- $orient {
        R0    { return [list [expr {$ox + $x}] [expr {$oy + $y}]] }
        R90   { return [list [expr {$ox - $y}] [expr {$oy + $x}]] }
        R180  { return [list [expr {$ox - $x}] [expr {$oy - $y}]] }
        R270  { return [list [expr {$ox + $y}] [expr {$oy - $x}]] }
        MY    { return [list [expr {$ox - $x}] [expr {$oy + $y}]] }
        MX    { return [list [expr {$ox + $x}] [expr {$oy - $y}]] }
        MXR90 { return [list [expr {$ox + $y}] [expr {$oy + $x}]] }
        MYR90 { return [list [expr {$ox - $y}] [expr {$oy - $x}]] }
    }
}

proc place_box {orient offset box} {
    lassign [place_point $orient $offset [$box xMin] [$box yMin]] ax ay
    lassign [place_point $orient $offset [$box xMax] [$box yMax]] bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# Spacing shortfall. Any parallel run counts as over 1 um, because the
# kit's deck measures the run along the whole merged wide wire.
proc spacing_short {layer wide other} {
    global dbu
    lassign $wide ax0 ay0 ax1 ay1
    lassign $other bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
    if {$dx > 0 && $dy > 0} {
        set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        set run 0
    } elseif {$dx > 0} {
        set gap $dx
        set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    } else {
        set gap [expr {max($dy, 0)}]
        set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    }
    if {$run > 0} {
        set run [expr {max($run, $dbu) + 1}]
    }
    return [expr {[$layer getSpacing $width $run] - $gap}]
}

# Owners too close to a widened box
proc conflicts {net layer wide} {
    global shapes margin dbu
    set owner [$net getName]
    set found [dict create]
    foreach key [bin_keys [$layer getName] $wide $margin] {
        if {![info exists shapes($key)]} {
            continue
        }
        foreach item $shapes($key) {
            lassign $item other box
            if {$other eq $owner && [boxes_touch $wide $box]} {
                continue
            }
            if {$other ne $owner && [boxes_touch $wide $box]} {
                dict set found $other short
                continue
            }
            set short [spacing_short $layer $wide $box]
            if {$short > 0} {
                set text [format "%.3f" [expr {$short / double($dbu)}]]
                if {![dict exists $found $other] || ([dict get $found $other] ne "short" && $text > [dict get $found $other])} {
                    dict set found $other $text
                }
            }
        }
    }
    return $found
}

# Smallest gap to another owner
proc closest_gap {net layer wide} {
    global shapes margin
    set closest $margin
    foreach key [bin_keys [$layer getName] $wide $margin] {
        if {![info exists shapes($key)]} {
            continue
        }
        foreach item $shapes($key) {
            lassign $item other box
            if {$other eq [$net getName]} {
                continue
            }
            lassign $wide ax0 ay0 ax1 ay1
            lassign $box bx0 by0 bx1 by1
            set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
            set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
            set closest [expr {min($closest, sqrt(double($dx) * $dx + double($dy) * $dy))}]
        }
    }
    return $closest
}

# Wire written again with the widened drawings
proc encode_wire {net drawings} {
    global trunk_rule
    set wire [$net getWire]
    set paths [decode_wire $wire]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    array set junction {}
    foreach path $paths {
        lassign [lindex $path 0] kind layer type value
        set last [lindex $path end]
        if {[lindex $last 0] eq "POINT" && [dict exists $drawings [lindex $last 4]]} {
            foreach part [dict get $drawings [lindex $last 4]] {
                lassign $part x0 y0 e0 x1 y1 e1 ruled
                if {$ruled} {
                    $encoder newPath $layer $type [$trunk_rule getLayerRule $layer]
                } else {
                    $encoder newPath $layer $type
                }
                set first [$encoder addPoint $x0 $y0 $e0]
                set second [$encoder addPoint $x1 $y1 $e1]
            }
            set junction([lindex $path end-1 4]) $first
            set junction([lindex $last 4]) $second
            continue
        }
        set rule NULL
        foreach op [lrange $path 1 end] {
            if {[lindex $op 0] eq "RULE"} {
                set rule [lindex $op 1]
            }
        }
        set rule_args [expr {$rule eq "NULL" ? {} : [list $rule]}]
        switch -- $kind {
            PATH     { $encoder newPath $layer $type {*}$rule_args }
            JUNCTION { $encoder newPath $junction($value) $type {*}$rule_args }
            SHORT    { $encoder newPathShort $junction($value) $layer $type {*}$rule_args }
            VWIRE    { $encoder newPathVirtualWire $junction($value) $layer $type {*}$rule_args }
        }
        foreach op [lrange $path 1 end] {
            switch -- [lindex $op 0] {
                POINT {
                    lassign $op kind x y ext jid
                    if {$ext eq ""} {
                        set junction($jid) [$encoder addPoint $x $y]
                    } else {
                        set junction($jid) [$encoder addPoint $x $y $ext]
                    }
                }
                VIA      { set junction([lindex $op 2]) [$encoder addVia [lindex $op 1]] }
                TECH_VIA { set junction([lindex $op 2]) [$encoder addTechVia [lindex $op 1]] }
                RECT     { $encoder addRect {*}[lrange $op 1 4] }
                ITERM    { $encoder addITerm [lindex $op 1] }
                BTERM    { $encoder addBTerm [lindex $op 1] }
            }
        }
    }
    $encoder end
}

# Wire shapes in drawing order
proc wire_shapes {wire} {
    set result {}
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set point [$shape cget -point]
                lappend result [list via [$point x] [$point y] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lappend result [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Failing chains
# ----------------------------------------------------------------------------

set trunks [trunk_nets $block]
set failing_nets {}
set failing_chains 0
set worst_chain 0.0
foreach name [dict keys $trunks] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    lassign [wire_pieces $net] pieces vias
    set failed 0
    foreach chain [narrow_chains $pieces $vias] {
        lassign $chain indices length passes
        if {!$passes} {
            incr failing_chains
            set failed 1
            set worst_chain [expr {max($worst_chain, $length)}]
        }
    }
    if {$failed} {
        lappend failing_nets $net
    }
}
puts [format "before: %d of %d trunk nets fail, %d chains, longest %.2f um" \
    [llength $failing_nets] [dict size $trunks] $failing_chains $worst_chain]

# Candidates and their windows
array set window {}
set candidates [dict create]
set skipped [dict create]
foreach net $failing_nets {
    set segments [single_segments [decode_wire [$net getWire]]]
    lassign [wire_pieces $net] pieces vias
    foreach piece $pieces {
        set jid [dict get $piece jid]
        set key [list [$net getName] $jid]
        if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne [$trunk_rule getName]} {
            dict set skipped $key "net without the trunk rule"
            continue
        }
        if {![dict exists $segments $jid] || [dict get $segments $jid] eq ""} {
            dict set skipped $key "path other than one straight segment"
            continue
        }
        set segment [dict get $segments $jid]
        lassign [widened_segment $segment] old wide drawing ends
        if {$old ne [dict get $piece box]} {
            dict set skipped $key "decoded box $old differs from [dict get $piece box]"
            continue
        }
        dict set candidates $key [list $net [lindex $segment 0] $wide $drawing $ends]
        foreach cell [bin_keys [dict get $piece layer] $wide $margin] {
            set window($cell) 1
        }
    }
}
puts "candidate pieces: [dict size $candidates], not drawable: [dict size $skipped]"

# ----------------------------------------------------------------------------
# Shapes near the candidates
# ----------------------------------------------------------------------------

array set shapes {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    index_via [$net getName] $via {*}[$box getViaXY]
                } else {
                    index_shape [$net getName] [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        index_wire $net
    }
}

# Patches are not in the path iterator, so nets with a shape near a
# candidate are decoded for them.
set near_nets [dict create]
foreach {key items} [array get shapes] {
    foreach item $items {
        dict set near_nets [lindex $item 0] 1
    }
}
foreach name [dict keys $near_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        index_patches $net
    }
}

foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set close 0
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        foreach key [bin_keys $layer $box] {
            if {[info exists window($key)]} {
                set close 1
                break
            }
        }
    }
    if {!$close} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set owner [expr {[$iterm getNet] eq "NULL" ? "pin [$inst getName]/[[$iterm getMTerm] getName]" : [[$iterm getNet] getName]}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            index_shape $owner [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set transform [$inst getTransform]
    set orient [$transform getOrient]
    set offset [$transform getOffset]
    foreach box [[$inst getMaster] getObstructions] {
        index_shape "obstruction [$inst getName]" [[$box getTechLayer] getName] [place_box $orient $offset $box]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
        index_shape "block obstruction" [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            index_shape [[$bterm getNet] getName] [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
puts [format "shapes indexed near the candidates in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------------
# Widening
# ----------------------------------------------------------------------------

# Pieces away from the pins go first, then pin access pieces, then the
# part of a refused piece that fits. The wires are written at the end, so
# each pass takes the narrow length left from the drawings so far.
set widened [dict create]
set left [dict create]
set refused [dict create]
set within_rule {}
foreach pass {away access split} {
    foreach net $failing_nets {
        lassign [wire_pieces $net] pieces vias
        set current {}
        foreach piece $pieces {
            set key [list [$net getName] [dict get $piece jid]]
            if {[dict exists $left $key]} {
                if {![dict get $left $key]} {
                    continue
                }
                dict set piece long [dict get $left $key]
            }
            lappend current $piece
        }
        foreach chain [narrow_chains $current $vias] {
            lassign $chain indices length passes
            if {$passes} {
                continue
            }
            set open {}
            set open_near 0
            foreach i $indices {
                lappend open [lindex $current $i]
                set open_near [expr {$open_near || [dict get [lindex $current $i] near]}]
            }
            set open_length [expr {round($length * $dbu)}]
            if {$pass eq "split"} {
                if {!$open_near} {
                    continue
                }
                set open [lsort -decreasing -integer -command {apply {{a b} {expr {[dict get $a long] - [dict get $b long]}}}} $open]
            }
            foreach piece $open {
                if {$pass eq "away" && [dict get $piece near] || $pass eq "access" && ![dict get $piece near]} {
                    continue
                }
                set key [list [$net getName] [dict get $piece jid]]
                if {![dict exists $candidates $key]} {
                    continue
                }
                lassign [dict get $candidates $key] net layer wide drawing ends
                if {$pass eq "split"} {
                    if {![dict exists $refused $key] || [dict exists $widened $key]} {
                        continue
                    }
                    set split [split_segment $net $layer $ends]
                    if {![llength $split]} {
                        continue
                    }
                    lassign $split narrow_length drawing wide
                    dict set left $key $narrow_length
                    incr open_length [expr {$narrow_length - [dict get $piece long]}]
                } else {
                    if {[dict exists $refused $key]} {
                        continue
                    }
                    set found [conflicts $net $layer $wide]
                    if {[dict size $found]} {
                        dict set refused $key $found
                        continue
                    }
                    dict set left $key 0
                    set drawing [list $drawing]
                }
                dict set widened $key [list $pass $drawing $wide]
                index_shape [$net getName] [$layer getName] $wide
                set gap [closest_gap $net $layer $wide]
                if {$gap < [[$trunk_rule getLayerRule $layer] getSpacing]} {
                    lappend within_rule [list $key [$layer getName] $gap]
                }
                if {$pass eq "split" && $open_length <= $access_um * $dbu + 1} {
                    break
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Wires written again
# ----------------------------------------------------------------------------

set by_net [dict create]
foreach {key entry} $widened {
    lassign $key name jid
    dict set by_net $name $jid [lindex $entry 1]
}
set broken 0
dict for {name drawings} $by_net {
    set net [$block findNet $name]
    set before [wire_shapes [$net getWire]]
    encode_wire $net $drawings
    set after [wire_shapes [$net getWire]]

    # Old shapes covered by the new ones
    set j 0
    foreach old $before {
        set new [lindex $after $j]
        if {[lindex $old 0] eq "via"} {
            if {$old ne $new} {
                puts "ERROR $name: via $old became $new"
                incr broken
            }
            incr j
            continue
        }
        lassign $old layer ox0 oy0 ox1 oy1
        lassign $new new_layer nx0 ny0 nx1 ny1
        if {$layer eq $new_layer && $nx0 <= $ox0 && $ny0 <= $oy0 && $nx1 >= $ox1 && $ny1 >= $oy1} {
            incr j
            continue
        }
        lassign [lindex $after [expr {$j + 1}]] next_layer mx0 my0 mx1 my1
        if {$layer eq $new_layer && $layer eq $next_layer && [boxes_touch [lrange $new 1 4] [list $mx0 $my0 $mx1 $my1]]
            && min($nx0, $mx0) <= $ox0 && min($ny0, $my0) <= $oy0 && max($nx1, $mx1) >= $ox1 && max($ny1, $my1) >= $oy1} {
            incr j 2
            continue
        }
        puts "ERROR $name: $old not covered by $new"
        incr broken
        incr j
    }
    if {$j != [llength $after]} {
        puts "ERROR $name: [llength $before] shapes before, [llength $after] after"
        incr broken
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set counts [dict create away 0 access 0 split 0]
foreach {key entry} $widened {
    dict incr counts [lindex $entry 0]
}
puts [format "widened: %d pieces on %d nets (%d away from pins, %d pin access, %d in part)" [dict size $widened] \
    [dict size $by_net] [dict get $counts away] [dict get $counts access] [dict get $counts split]]
foreach {key entry} $widened {
    lassign $entry pass drawing wide
    set layer [lindex [dict get $candidates $key] 1]
    puts [format "  %-60s %-7s (%.3f %.3f %.3f %.3f)  %s" [join $key] [$layer getName] \
        {*}[lmap value $wide {expr {$value / double($dbu)}}] $pass]
}

# Refusals by neighbour
set kinds [dict create]
foreach {key found} $refused {
    set name [lindex $key 0]
    foreach owner [dict keys $found] {
        set net [$block findNet $owner]
        if {$owner eq $name} {
            set kind "own net"
        } elseif {$net ne "NULL" && [$net isSpecial]} {
            set kind "supply net"
        } elseif {$net ne "NULL"} {
            set kind "other net"
        } else {
            set kind [lindex $owner 0]
        }
        dict set kinds $kind $key 1
    }
}
puts "refused for spacing at full length: [dict size $refused]"
dict for {kind keys} $kinds {
    puts "  near $kind: [dict size $keys]"
}
foreach {key found} $refused {
    lassign [dict get $candidates $key] net layer wide
    set part [expr {[dict exists $widened $key] ? "widened in part" : "kept"}]
    puts [format "  %-60s %-7s (%.3f %.3f %.3f %.3f)  %-15s %s" [join $key] [$layer getName] \
        {*}[lmap value $wide {expr {$value / double($dbu)}}] $part $found]
}
# The trunk rule's own spacing is wider than the layer's. It is not a
# manufacturing rule, so it is only counted.
puts "widened pieces nearer another net than the trunk rule's spacing: [llength $within_rule]"
foreach item $within_rule {
    lassign $item key layer gap
    puts [format "  %-60s %-7s %.3f um" [join $key] $layer [expr {$gap / double($dbu)}]]
}
puts "not drawable: [dict size $skipped]"
dict for {key reason} $skipped {
    puts "  $key: $reason"
}

set failing_after 0
set chains_after 0
set worst_after 0.0
foreach net $failing_nets {
    lassign [wire_pieces $net] pieces vias
    set failed 0
    foreach chain [narrow_chains $pieces $vias] {
        lassign $chain indices length passes
        if {!$passes} {
            incr chains_after
            set failed 1
            set worst_after [expr {max($worst_after, $length)}]
        }
    }
    incr failing_after $failed
}
puts [format "after: %d trunk nets fail, %d chains, longest %.2f um" $failing_after $chains_after $worst_after]

if {$broken} {
    puts "ERROR $broken shapes changed beyond widening, database not written"
    exit 1
}
save_stage 5_5_trunk_widen
puts [format "runtime %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
