# ============================================================================
# floorplan.tcl : die, core rows, tracks and pad ring
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design fbc_chip
read_sdc $flow_root/flow/constraints/fbc_func.sdc
source $platform_dir/setRC.tcl

# Synthesis buffers are left to the resizer after placement
if {[flow_config REMOVE_ABC_BUFFERS]} {
    remove_buffers
}

# ----------------------------------------------------------------------------
# Cells per unit, without synthesis buffers, pads and macros
# ----------------------------------------------------------------------------

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    set path [lrange [split [string map {\\ {}} [$inst getName]] /] 0 end-1]
    dict incr counts "" 1
    for {set depth 1} {$depth <= [llength $path] && $depth <= 3} {incr depth} {
        dict incr counts [join [lrange $path 0 [expr {$depth - 1}]] /] 1
    }
}
file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/cell_count.rpt w]
foreach unit [lsort [dict keys $counts]] {
    set levels [split $unit /]
    set label  [expr {$unit eq "" ? "fbc_chip" : [lindex $levels end]}]
    set indent [string repeat "  " [llength $levels]]
    puts $report [format "%-60s %8d" $indent$label [dict get $counts $unit]]
}
close $report

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set core_low  $core_margin
set core_high [expr {$core_margin + $core_side}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_low $core_low $core_high $core_high]

# Tracks on the cells' grid, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $io_offset

# ----------------------------------------------------------------------------
# Pads, each in the centre of its slot (place_pad takes the pad's start)
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# The pad whose pad pin is on the port's net, or the supply pad of that side
proc find_pad {name side} {
    set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss
                        IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
    if {[dict exists $supply_masters $name]} {
        set master [dict get $supply_masters $name]
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match *_$side [$inst getName]]} {
                return $inst
            }
        }
        error "no $master pad for the $side side"
    }
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    foreach iterm [[$term getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    error "no pad on port $name"
}

set row_length [expr {$die_side - 2 * ($io_offset + $pad_depth)}]
set slot       [expr {$row_length / $pads_per_side}]
set row_start  [expr {$io_offset + $pad_depth}]

dict for {side names} $pad_order {
    if {[llength $names] != $pads_per_side} {
        error "$side side lists [llength $names] pads"
    }
    set row IO_[string toupper $side]
    set index 0
    foreach name $names {
        set inst   [find_pad $name $side]
        set start [expr {$row_start + ($index + 0.5) * $slot - $pad_width / 2}]
        place_pad -row $row -location $start [$inst getName]
        incr index
    }
}

place_corners $corner_master

foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$io_filler_masters
}

# ----------------------------------------------------------------------------
# Pad supplies and bond pads
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

set pad_names {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_names [$inst getName]
    }
}
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bondpad_size}]] $pad_names
remove_io_rows

# The bond pads put every port pin on TopMetal2. Signal ports move to the
# bond pad's Metal5 shape, since signals stay on Metal1 to Metal5, and only
# the supply ports keep the top layer.
set signal_top [[ord::get_db] getTech]
set signal_top [$signal_top findLayer [flow_config MAX_ROUTING_LAYER]]
set moved 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        set boxes {}
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $term]
        foreach box $boxes {
            odb::dbBox_create $pin $signal_top {*}$box
        }
        $pin setPlacementStatus FIRM
        incr moved
    }
}
puts "signal port pins on [$signal_top getName]: $moved"

save_stage 2_1_floorplan
