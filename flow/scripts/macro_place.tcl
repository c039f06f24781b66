# ============================================================================
# macro_place.tcl : SRAM rows facing the engine and central bands
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAMs by master, engine and bitmap index from the hierarchy
# ----------------------------------------------------------------------------

# The bitmap buffer numbers its SRAMs bank0 low, bank0 high, bank1 low,
# bank1 high, so bank = index / 2 and half = index % 2
set bitmap  {}
set summary {}
set cluster {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} {
        continue
    }
    set name [$inst getName]
    if {![regexp {engine\D{0,4}(\d+)} $name -> engine]} {
        error "$name belongs to no engine"
    }
    if {$master eq $bitmap_master} {
        if {![regexp {sram\D{0,4}(\d+)} $name -> index]} {
            error "$name has no bitmap index"
        }
        dict set bitmap $engine [expr {$index / 2}] [expr {$index % 2}] $inst
    } elseif {$master eq $summary_master} {
        dict set summary $engine $inst
    } else {
        dict set cluster $engine $inst
    }
}

foreach engine {0 1} {
    foreach bank {0 1} {
        foreach half {0 1} {
            if {![dict exists $bitmap $engine $bank $half]} {
                error "engine $engine has no bitmap SRAM for bank $bank half $half"
            }
        }
    }
    if {![dict exists $summary $engine] || ![dict exists $cluster $engine]} {
        error "engine $engine lacks its summary or cluster SRAM"
    }
}

# ----------------------------------------------------------------------------
# Rows and bands
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set core_top [expr {$core_y + $core_h}]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size $bitmap_master]  bitmap_w  bitmap_h
lassign [master_size $summary_master] summary_w summary_h
lassign [master_size $cluster_master] cluster_w cluster_h

# Channels at both core edges and between the two SRAMs of a row carry the
# vertical routes between bands
set channel [expr {($core_w - 2 * $bitmap_w) / 3.0}]
set column_x [list [expr {$core_x + $channel}] [expr {$core_x + 2 * $channel + $bitmap_w}]]

set free_h       [expr {$core_h - 4 * $bitmap_h - 2 * $summary_h - 2 * $back_gap}]
set engine_band  [expr {$engine_band_share * $free_h}]
set central_band [expr {$free_h - 2 * $engine_band}]
if {$channel < 2 * $macro_keepout || $central_band < $engine_band} {
    error "core of $core_w um leaves channels of $channel um and a central band of $central_band um"
}

# Engine 0 from the north edge down: bank 0 (pins down), its band, bank 1
# (pins up), then the cluster row back to back with it (pins down). Both
# SRAMs of the cluster row meet bank 1 across the back gap, so that no rows
# are left between the lower cluster SRAM and bank 1, from where cells
# could reach their band only across bank 1.
set bank0_y   [expr {$core_top - $bitmap_h}]
set bank1_y   [expr {$bank0_y - $engine_band - $bitmap_h}]
set summary_y [expr {$bank1_y - $back_gap - $summary_h}]
set cluster_y [expr {$bank1_y - $back_gap - $cluster_h}]

set north_places {}
foreach half {0 1} {
    lappend north_places [list bitmap 0 $half [lindex $column_x $half] $bank0_y   R0]
    lappend north_places [list bitmap 1 $half [lindex $column_x $half] $bank1_y   MX]
}
lappend north_places [list cluster - - [lindex $column_x 0] $cluster_y R0]
lappend north_places [list summary - - [lindex $column_x 1] $summary_y R0]

# ----------------------------------------------------------------------------
# Placement, engine 1 mirrored about the horizontal centre line
# ----------------------------------------------------------------------------

# Onto the site and row grid, kept inside the core
proc snap {value origin pitch low high} {
    set value [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
    while {$value > $high} {
        set value [expr {$value - $pitch}]
    }
    while {$value < $low} {
        set value [expr {$value + $pitch}]
    }
    return $value
}

set blockage_count 0
foreach engine {0 1} {
    foreach place $north_places {
        lassign $place kind bank half x y orient
        switch $kind {
            bitmap  { set inst [dict get $bitmap $engine $bank $half] }
            cluster { set inst [dict get $cluster $engine] }
            summary { set inst [dict get $summary $engine] }
        }
        lassign [master_size [[$inst getMaster] getName]] w h
        if {$engine == 1} {
            set y [expr {2 * $core_y + $core_h - $y - $h}]
            set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
        }
        # The pin edge goes on the row grid
        set x [snap $x $core_x $site_width $core_x [expr {$core_x + $core_w - $w}]]
        if {$orient eq "R0"} {
            set y [snap $y $core_y $row_height $core_y [expr {$core_top - $h}]]
        } else {
            set y [expr {[snap [expr {$y + $h}] $core_y $row_height [expr {$core_y + $h}] $core_top] - $h}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM

        set x0 [expr {round(($x - $macro_keepout) * $dbu)}]
        set y0 [expr {round(($y - $macro_keepout) * $dbu)}]
        set x1 [expr {round(($x + $w + $macro_keepout) * $dbu)}]
        set y1 [expr {round(($y + $h + $macro_keepout) * $dbu)}]
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        incr blockage_count
        puts [format "%-70s %-3s %9.2f %9.2f" [$inst getName] $orient $x $y]
    }
}

puts [format "channels %.1f um, engine bands %.1f um, central band %.1f um" \
    $channel $engine_band $central_band]

# ----------------------------------------------------------------------------
# Channels without rows beside bank 1 and the cluster row
# ----------------------------------------------------------------------------

# The channels beside bank 1 and the cluster row carry every vertical route
# between an engine band and the central band. In R3 the placer filled them
# with the column accumulators (82 to 99% of their area with cells, most of
# it the accumulators'), and global routing after the tree overflowed there
# and detoured through the pad ring. Their rows are now taken out, except a
# strip beside each SRAM end for the channel buffers.
set channel_blockages {}
foreach engine {0 1} {
    set low  [expr {$summary_y - $macro_keepout}]
    set high [expr {$bank1_y + $bitmap_h + $macro_keepout}]
    if {$engine == 1} {
        lassign [list [expr {2 * $core_y + $core_h - $high}] [expr {2 * $core_y + $core_h - $low}]] low high
    }
    set x_left  [lindex $column_x 0]
    set x_right [lindex $column_x 1]
    set spans [list \
        [list $core_x [expr {$x_left - $macro_keepout - $channel_strip}]] \
        [list [expr {$x_left + $bitmap_w + $macro_keepout + $channel_strip}] \
              [expr {$x_right - $macro_keepout - $channel_strip}]] \
        [list [expr {$x_right + $bitmap_w + $macro_keepout + $channel_strip}] [expr {$core_x + $core_w}]]]
    foreach span $spans {
        lassign $span x0 x1
        if {$x1 - $x0 < 10.0} {
            error "channel beside bank 1 too narrow for rows of $channel_strip um at both ends"
        }
        odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($low * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($high * $dbu)}]
        lappend channel_blockages [list $x0 $low $x1 $high]
        puts [format "channel without rows %.2f %.2f %.2f %.2f" $x0 $low $x1 $high]
    }
}

# Rows end at the keep-outs (cut_rows sees the SRAMs only)
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# and at the channel blockages: each row that meets one keeps its parts on
# either side, on whole sites
set row_count 0
set removed_sites 0
foreach box $channel_blockages {
    lassign $box bx0 by0 bx1 by1
    set bx0 [expr {round($bx0 * $dbu)}]
    set by0 [expr {round($by0 * $dbu)}]
    set bx1 [expr {round($bx1 * $dbu)}]
    set by1 [expr {round($by1 * $dbu)}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMax] <= $by0 || [$rbox yMin] >= $by1 || [$rbox xMax] <= $bx0 || [$rbox xMin] >= $bx1} {
            continue
        }
        set site   [$row getSite]
        set pitch  [$row getSpacing]
        set orient [$row getOrient]
        set name   [$row getName]
        lassign [$row getOrigin] ox oy
        set sites  [$row getSiteCount]
        set first_cut [expr {max(0, ($bx0 - $ox) / $pitch)}]
        set last_cut  [expr {min($sites, ($bx1 - $ox + $pitch - 1) / $pitch)}]
        odb::dbRow_destroy $row
        if {$first_cut > 0} {
            odb::dbRow_create $block ${name}_w $site $ox $oy $orient HORIZONTAL $first_cut $pitch
        }
        if {$last_cut < $sites} {
            odb::dbRow_create $block ${name}_e $site [expr {$ox + $last_cut * $pitch}] $oy $orient \
                HORIZONTAL [expr {$sites - $last_cut}] $pitch
        }
        incr removed_sites [expr {$last_cut - $first_cut}]
        incr row_count
    }
}
puts "channel blockages: $row_count rows cut, $removed_sites sites removed"

# ----------------------------------------------------------------------------
# Central fence
# ----------------------------------------------------------------------------

# A unit whose cells straddle an SRAM row routes its inner nets round the
# row's end, which placement does not see. The central band is therefore a
# fence in global placement for every core cell outside the engines' bitmap
# side, and the column accumulators, row units, bitmap buffers and BIST
# engines are placed in the engine bands and channels around it.
#
# The placer counts the SRAMs and their keep-outs into the fence's area as
# well, so the band must exceed their area plus its own cells (GPL-0301).
#
# Two more boxes of the fence in each cluster row: the room beside the
# summary SRAM under bank 1, and the strip under the cluster SRAM. Cells of
# the engine band placed there reached their band only across bank 1, and
# the global router took those nets straight over the SRAMs (run R2).
set central_high [expr {$summary_y - $macro_keepout}]
set central_low  [expr {2 * $core_y + $core_h - $central_high}]
set region [odb::dbRegion_create $block central]
$region setRegionType EXCLUSIVE

proc fence_box {region x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(min($y0, $y1) * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(max($y0, $y1) * $dbu)}]
    puts [format "fence box %.2f %.2f %.2f %.2f" $x0 [expr {min($y0, $y1)}] $x1 [expr {max($y0, $y1)}]]
}

proc box_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

fence_box $region $core_x $central_low [expr {$core_x + $core_w}] $central_high
foreach engine {0 1} {
    lassign [box_um [dict get $cluster $engine]] cluster_x0 cluster_y0 cluster_x1 cluster_y1
    lassign [box_um [dict get $summary $engine]] summary_x0 summary_y0 summary_x1 summary_y1
    lassign [box_um [dict get $bitmap $engine 1 1]] bank_x0 bank_y0 bank_x1 bank_y1
    if {$engine == 0} {
        set fence_edge $central_high
        set bank_face  [expr {$bank_y0 - $macro_keepout}]
        set cluster_face [expr {$cluster_y0 - $macro_keepout}]
    } else {
        set fence_edge $central_low
        set bank_face  [expr {$bank_y1 + $macro_keepout}]
        set cluster_face [expr {$cluster_y1 + $macro_keepout}]
    }
    fence_box $region [expr {$summary_x1 + $macro_keepout}] $fence_edge $bank_x1 $bank_face
    if {abs($cluster_face - $fence_edge) > $row_height} {
        fence_box $region [expr {$cluster_x0 - $macro_keepout}] $fence_edge \
            [expr {$cluster_x1 + $macro_keepout}] $cluster_face
    }
}
set group [odb::dbGroup_create $region central]

set band_units {u_column_accumulators u_row_unit u_bitmap_buffer u_mbist}
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![string match u_core/* $name]} {
        continue
    }
    if {[regexp {^u_core/g_engine[^/]*\.u_engine/([a-z_]+)/} $name -> unit] && $unit in $band_units} {
        continue
    }
    $group addInst $inst
    incr members
}
puts [format "central fence %.2f to %.2f um, %d cells" $central_low $central_high $members]

save_stage 2_2_macro_place
