# ============================================================================
# check_view_netlist.tcl : netlist and mode constraints read back
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set checked $::env(VIEWS_CHECKED)
set netlist_name $::env(VIEWS_NETLIST)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
set with_supply [string match *_pg.v $netlist_name]
set failures 0

proc result {ok view detail} {
    if {$ok} {
        puts [format "PASS  %-14s %s" $view $detail]
    } else {
        puts [format "FAIL  %-14s %s" $view $detail]
        incr ::failures
    }
}

proc finish {} {
    puts "\nviews checked: $::checked, failures: $::failures"
    exit [expr {$::failures ? 1 : 0}]
}

# Flat names keep the hierarchy's dividers escaped in the netlist
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------------
# Reference database
# ----------------------------------------------------------------------------

# Held in a database of its own beside the one that the netlist is linked in
set reference [odb::dbDatabase_create]
odb::read_db $reference [file join $results_dir final.odb]
set reference_block [[$reference getChip] getBlock]

set reference_cells {}
foreach inst [$reference_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $bondpad_master} {
        dict set reference_cells [plain_name [$inst getName]] $master
    }
}
set reference_ports 0
foreach bterm [$reference_block getBTerms] {
    if {$with_supply || [$bterm getSigType] ni {POWER GROUND}} {
        incr reference_ports
    }
}
# A net with no pin, no port and no wire, as the closure stage's buffer
# removal leaves, has nothing that a netlist could hold, and is counted apart
set reference_nets 0
set empty_nets 0
foreach net [$reference_block getNets] {
    if {!$with_supply && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getWire] eq "NULL"} {
        incr empty_nets
    } else {
        incr reference_nets
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set view [expr {$with_supply ? "netlist pg" : "netlist"}]
set netlist [file join $checked $netlist_name]
if {![file isfile $netlist] || [file size $netlist] == 0} {
    result 0 $view "$netlist is missing or empty"
    finish
}

# The kit's Liberty gives antenna cells no supply pins, so the netlist with
# supply pins is linked on the LEF views alone
if {$with_supply} {
    foreach lef $lef_files {
        read_lef $lef
    }
} else {
    set corner_views [dict filter $corner_views key slow]
    read_views
}
if {[catch {read_verilog $netlist; link_design fbc_chip} message]} {
    result 0 $view "$netlist does not link as fbc_chip: $message"
    finish
}
set block [ord::get_db_block]
result [expr {[$block getName] eq "fbc_chip"}] $view "top module [$block getName]"

set unlike 0
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![dict exists $reference_cells $name] || [dict get $reference_cells $name] ne [[$inst getMaster] getName]} {
        if {$unlike < 5} {
            puts "      $name ([[$inst getMaster] getName]) is not in the database as such"
        }
        incr unlike
    }
}
set cell_count [llength [$block getInsts]]
result [expr {$cell_count == [dict size $reference_cells] && !$unlike}] $view \
    "$cell_count cells, the database [dict size $reference_cells] less bond pads, $unlike unlike it"
set port_count [llength [$block getBTerms]]
set net_count  [llength [$block getNets]]
result [expr {$port_count == $reference_ports && $net_count == $reference_nets}] $view \
    "$port_count ports and $net_count nets, the database $reference_ports and $reference_nets (and $empty_nets without pin or wire)"

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# Written again from the netlist, a file whose objects all resolve comes
# back unchanged
if {$mode ne ""} {
    set view "sdc $mode"
    set sdc [file join $checked fbc_chip_$mode.sdc]
    if {![file isfile $sdc] || [file size $sdc] == 0} {
        result 0 $view "$sdc is missing or empty"
        finish
    }
    if {[catch {read_sdc $sdc} message]} {
        result 0 $view "$sdc does not read on the netlist: $message"
        finish
    }
    set again [file join $::env(VIEWS_WORK) again_$mode.sdc]
    write_sdc -no_timestamp $again
    set file [open $sdc]
    set text [read $file]
    close $file
    set file [open $again]
    set text_again [read $file]
    close $file
    result [expr {$text eq $text_again}] $view \
        "[llength [split $text "\n"]] lines, written again from the netlist [expr {$text eq $text_again ? "unchanged" : "changed"}]"

    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set ideal {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            lappend ideal [get_name $clock]
        }
    }
    result [expr {[llength $clocks] && ![llength $ideal]}] $view \
        "clocks {$clocks}, ideal {$ideal}"
}

finish
