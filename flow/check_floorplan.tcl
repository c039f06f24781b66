# ============================================================================
# check_floorplan.tcl : placed design against the floorplan targets
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow settings.tcl]

set database [file join $::env(FLOW_RESULTS) 3_2_place_detail.odb]
if {[info exists ::env(FLOW_CHECK_DB)]} {
    set database $::env(FLOW_CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Items known to be unmet at this stage of the flow, each with its reason, are
# printed as OPEN; an OPEN item that passes is a failure, so the list stays true
set open_items {}
set open_file [file join [file dirname [info script]] check_open.txt]
if {[file exists $open_file]} {
    set file [open $open_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^([^#|][^|]*?)\s*\|\s*(.+)$} $line -> item reason]} {
            dict set open_items $item $reason
        }
    }
    close $file
}

proc result {ok item detail} {
    if {[dict exists $::open_items $item]} {
        if {$ok} {
            puts [format "FAIL  %-22s %s (listed as open in check_open.txt, but it passes)" $item $detail]
            incr ::failures
        } else {
            puts [format "OPEN  %-22s %s; %s" $item $detail [dict get $::open_items $item]]
        }
    } elseif {$ok} {
        puts [format "PASS  %-22s %s" $item $detail]
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr ::failures
    }
}

proc box {object} {
    set rect [$object getBBox]
    return [list [expr {[$rect xMin] / $::dbu}] [expr {[$rect yMin] / $::dbu}] \
                 [expr {[$rect xMax] / $::dbu}] [expr {[$rect yMax] / $::dbu}]]
}

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
                   [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set centre_y [expr {($core_y0 + $core_y1) / 2}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "INFO  %-22s %.1f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2)" "placed utilization" \
    $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]

# The target holds for the scan netlist before placement repair, whose
# areas the scan stage writes
set area_file [file join $::env(FLOW_REPORTS) scan_area.txt]
set scan_areas {}
if {[file exists $area_file]} {
    set file [open $area_file]
    foreach line [split [string trim [read $file]] "\n"] {
        if {![regexp {^(cell_area_um2|macro_area_um2)\s+([0-9.]+)$} $line -> key value]} {
            error "unparsed line in $area_file: $line"
        }
        dict set scan_areas $key $value
    }
    close $file
}
if {[dict size $scan_areas] != 2} {
    result 0 utilization "no cell and SRAM areas in $area_file"
} else {
    set scan_cells [dict get $scan_areas cell_area_um2]
    set scan_macros [dict get $scan_areas macro_area_um2]
    set scan_utilization [expr {100.0 * ($scan_cells + $scan_macros) / $core_area}]
    set detail [format "%.1f%% (scan netlist cells %.3f mm2, macros %.3f mm2, core %.3f mm2)" \
        $scan_utilization [expr {$scan_cells / 1e6}] [expr {$scan_macros / 1e6}] [expr {$core_area / 1e6}]]
    if {$rtl_frozen} {
        result [expr {abs($scan_utilization - $utilization_target) <= $utilization_margin}] utilization \
            "$detail, target $utilization_target%"
    } else {
        puts [format "INFO  %-22s %s, target %.0f%% from RTL freeze" utilization $detail $utilization_target]
    }
}

# ----------------------------------------------------------------------------
# SRAMs: count, orientation, pins toward their band, columns, keep-outs
# ----------------------------------------------------------------------------

set expected_masters {RM_IHPSG13_1P_256x64_c2_bm_bist 8 RM_IHPSG13_1P_256x16_c2_bm_bist 2
                      RM_IHPSG13_1P_64x64_c2_bm_bist 2}
dict for {master count} $expected_masters {
    set found 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
            incr found
        }
    }
    result [expr {$found == $count}] "sram count" "$found of $count $master"
}

# Pins must face the band next to them: engine 0 (north half) has bank 0 on
# the core edge facing down, bank 1 facing up, cluster and summary facing
# down to the central band; engine 1 is its mirror image
set bitmap_rows {}
foreach inst $macros {
    set name [$inst getName]
    lassign [box $inst] x0 y0 x1 y1
    set north [expr {($y0 + $y1) / 2 > $centre_y}]
    set kind [[$inst getMaster] getName]
    set status [$inst getPlacementStatus]
    result [expr {$status in {FIRM LOCKED COVER}}] "sram fixed" "$name $status"
    result [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] \
        "sram in core" "$name at ($x0, $y0)"

    set edge_distance [expr {$north ? $core_y1 - $y1 : $y0 - $core_y0}]
    if {[string match *256x64* $kind]} {
        set outer [expr {$edge_distance < 2 * $macro_keepout}]
        dict lappend bitmap_rows [format %.2f $x0] $name
        if {$outer} {
            set facing [expr {$north ? "down" : "up"}]
        } else {
            set facing [expr {$north ? "up" : "down"}]
        }
    } else {
        set facing [expr {$north ? "down" : "up"}]
    }
    set orient [$inst getOrient]
    set pins [expr {$orient eq "R0" ? "down" : ($orient eq "MX" ? "up" : "sideways")}]
    result [expr {$pins eq $facing}] "macro orientation" "$name $orient, pins $pins, band $facing"
}

# Column c of both banks at the same x: four bitmap SRAMs on each column line
dict for {x names} $bitmap_rows {
    result [expr {[llength $names] == 4}] "bank columns" "[llength $names] bitmap SRAMs at x = $x"
}

# No two SRAMs overlap, with their keep-outs apart
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [box [lindex $macros $i]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [box [lindex $macros $j]] bx0 by0 bx1 by1
        set apart [expr {$ax1 <= $bx0 || $bx1 <= $ax0 || $ay1 <= $by0 || $by1 <= $ay0}]
        if {!$apart} {
            result 0 "sram overlap" "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        }
    }
}

# Keep-outs: a placement blockage around every SRAM and no cell inside
set intruders 0
set keepouts {}
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        lassign [box $blockage] bx0 by0 bx1 by1
        if {$bx0 <= $x0 - $macro_keepout + 0.01 && $by0 <= $y0 - $macro_keepout + 0.01 &&
            $bx1 >= $x1 + $macro_keepout - 0.01 && $by1 >= $y1 + $macro_keepout - 0.01} {
            set covered 1
        }
    }
    result $covered "keep-out blockage" "[$inst getName] $macro_keepout um"
    lappend keepouts [list [expr {$x0 - $macro_keepout}] [expr {$y0 - $macro_keepout}] \
                          [expr {$x1 + $macro_keepout}] [expr {$y1 + $macro_keepout}]]
}
foreach inst $cells {
    lassign [box $inst] x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 - 0.01 && $x1 > $kx0 + 0.01 && $y0 < $ky1 - 0.01 && $y1 > $ky0 + 0.01} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] at ($x0, $y0) is inside a keep-out"
            }
        }
    }
}
result [expr {$intruders == 0}] "keep-out cells" "$intruders cells inside SRAM keep-outs"

# Channels beside bank 1 and the cluster rows: six blockages that meet no
# SRAM, with no row and no cell inside
set channels {}
foreach blockage [$block getBlockages] {
    lassign [box $blockage] bx0 by0 bx1 by1
    set meets 0
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$bx0 < $kx1 - 0.01 && $bx1 > $kx0 + 0.01 && $by0 < $ky1 - 0.01 && $by1 > $ky0 + 0.01} {
            set meets 1
        }
    }
    if {!$meets} {
        lappend channels [list $bx0 $by0 $bx1 $by1]
    }
}
result [expr {[llength $channels] == 6}] "channel blockages" "[llength $channels] channels without rows, 6 planned"
proc inside_channel {x0 y0 x1 y1} {
    foreach channel $::channels {
        lassign $channel cx0 cy0 cx1 cy1
        if {$x0 < $cx1 - 0.01 && $x1 > $cx0 + 0.01 && $y0 < $cy1 - 0.01 && $y1 > $cy0 + 0.01} {
            return 1
        }
    }
    return 0
}
set channel_rows 0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[inside_channel [expr {[$rbox xMin] / $dbu}] [expr {[$rbox yMin] / $dbu}] \
             [expr {[$rbox xMax] / $dbu}] [expr {[$rbox yMax] / $dbu}]]} {
        incr channel_rows
    }
}
set channel_cells 0
foreach inst $cells {
    if {[inside_channel {*}[box $inst]]} {
        incr channel_cells
        if {$channel_cells <= 5} {
            puts "      [$inst getName] at ([lindex [box $inst] 0], [lindex [box $inst] 1]) is inside a channel"
        }
    }
}
result [expr {$channel_rows == 0 && $channel_cells == 0}] "channel cells" \
    "$channel_rows rows and $channel_cells cells inside the channels beside bank 1"

# ----------------------------------------------------------------------------
# Pad sides
# ----------------------------------------------------------------------------

# The sides of the pinout: capture port on the west, north and the west end
# of the south edge, clock, reset and test pins on the south, result port
# and ring on the east
proc port_side {name} {
    if {[regexp {^cap_data\[(\d+)\]$} $name -> bit]} {
        return [expr {$bit <= 9 ? "west" : ($bit <= 22 ? "north" : "south")}]
    }
    switch -glob $name {
        cap_valid - cap_ready - cap_clk        { return west }
        clk - rst_n - test_mode - scan_en      { return south }
        res_* - ring_*                         { return east }
    }
    return unknown
}

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
proc location_side {inst} {
    lassign [box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set distances [list west $x east [expr {$::die_x1 - $x}] south $y north [expr {$::die_y1 - $y}]]
    set best west
    dict for {side distance} $distances {
        if {$distance < [dict get $distances $best]} {
            set best $side
        }
    }
    return $best
}

set signal_pads 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pad NULL
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad] && ([$inst findITerm p2c] ne "NULL" || [$inst findITerm c2p] ne "NULL")} {
            set pad $inst
        }
    }
    if {$pad eq "NULL"} {
        result 0 "pad side" "$name has no pad"
        continue
    }
    incr signal_pads
    set side [location_side $pad]
    set wanted [port_side $name]
    if {$side ne $wanted} {
        result 0 "pad side" "$name ([$pad getName]) on the $side side, wanted $wanted"
    }
}
result [expr {$signal_pads == 52}] "signal pads" "$signal_pads of 52"

# Supply pads: one core VDD and VSS a side at its centre, a filler between
# them, IOVDD west and east, IOVSS north and south
set supply_pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
        dict lappend supply_pads [location_side $inst] $master $inst
    }
}
foreach side {north east south west} {
    set found [expr {[dict exists $supply_pads $side] ? [dict get $supply_pads $side] : {}}]
    set io_master [expr {$side in {west east} ? "sg13g2_IOPadIOVdd" : "sg13g2_IOPadIOVss"}]
    set masters [lsort [dict keys $found]]
    result [expr {$masters eq [lsort [list sg13g2_IOPadVdd sg13g2_IOPadVss $io_master]]}] \
        "supply pads" "$side: [join $masters {, }]"
    if {![dict exists $found sg13g2_IOPadVdd] || ![dict exists $found sg13g2_IOPadVss]} {
        continue
    }
    lassign [box [dict get $found sg13g2_IOPadVdd]] ax0 ay0 ax1 ay1
    lassign [box [dict get $found sg13g2_IOPadVss]] bx0 by0 bx1 by1
    set vertical [expr {$side in {west east}}]
    set middle [expr {$vertical ? ($ay0 + $by1 + $ay1 + $by0) / 4 : ($ax0 + $bx1 + $ax1 + $bx0) / 4}]
    set half   [expr {($vertical ? $die_y1 : $die_x1) / 2}]
    set gap    [expr {$vertical ? max($by0 - $ay1, $ay0 - $by1) : max($bx0 - $ax1, $ax0 - $bx1)}]
    result [expr {abs($middle - $half) < $pad_width}] "core supply centre" \
        [format "%s: VDD and VSS centred %.1f um from the middle" $side [expr {$middle - $half}]]
    result [expr {$gap > 0.5}] "supply pad filler" [format "%s: %.1f um between VDD and VSS" $side $gap]
}

# ----------------------------------------------------------------------------
# Routing layers in the flow settings
# ----------------------------------------------------------------------------

set config [open [file join $flow_root flow config.mk]]
set config_text [read $config]
close $config
foreach {name wanted} {MIN_ROUTING_LAYER Metal1 MAX_ROUTING_LAYER Metal5} {
    set value none
    regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $config_text -> value
    result [expr {$value eq $wanted}] "routing layers" "$name = $value, wanted $wanted"
}

set high_wires 0
set max_level [[[ord::get_db] getTech] findLayer Metal5]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$max_level getRoutingLevel]} {
            incr high_wires
        }
    }
}
result [expr {$high_wires == 0}] "signal wires" "$high_wires signal shapes above Metal5"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_flops 0
set open_flops 0
set chain_heads 0
set scan_in_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach iterm [[[$block findBTerm "cap_data\[$bit\]"] getNet] getITerms] {
        set core_side [[$iterm getInst] findITerm p2c]
        if {$core_side ne "NULL"} {
            lappend scan_in_nets [$core_side getNet]
        }
    }
}
foreach inst $cells {
    set data [$inst findITerm SCD]
    if {$data eq "NULL"} {
        continue
    }
    incr scan_flops
    set enable [$inst findITerm SCE]
    if {[$data getNet] eq "NULL" || [$enable getNet] eq "NULL"} {
        incr open_flops
    } elseif {[$data getNet] in $scan_in_nets} {
        incr chain_heads
    }
}
if {$open_flops > 0} {
    result 0 "scan chains" "not yet stitched: $open_flops of $scan_flops scan flops have an open scan input or enable"
} else {
    result [expr {$chain_heads == 8}] "scan chains" "$chain_heads chains start on cap_data\[7:0\], $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "floorplan check of $database: $failures failed"
if {$failures > 0} {
    exit 1
}
