# ============================================================================
# check_place.tcl : gate on constraints, macros and supplies after placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set stage 3_1_place_global
if {[info exists ::env(FLOW_CHECK_STAGE)] && $::env(FLOW_CHECK_STAGE) ne ""} {
    set stage $::env(FLOW_CHECK_STAGE)
}
# The make recipe fails the gate on any timer warning in this log, such as a
# constraint whose object matches nothing
load_stage $stage
if {[info exists ::env(FLOW_CHECK_SDC)] && $::env(FLOW_CHECK_SDC) ne ""} {
    read_sdc $::env(FLOW_CHECK_SDC)
}

set failures 0

proc report_item {ok name detail} {
    if {$ok} {
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr ::failures
    }
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Scan inputs of flops are left open until the chains are stitched; they are
# counted apart, as are forwarded clock ports, and every other unconstrained
# endpoint fails
proc scan_input_open {pin_name} {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        # The database keeps bus brackets of flattened names escaped
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return 0
    }
    set pin_base [string range $pin_name [expr {$slash + 1}] end]
    set iterm [$inst findITerm $pin_base]
    return [expr {$iterm ne "NULL" && [$iterm getNet] eq "NULL" && $pin_base in {SCD SCE}}]
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]

set unconstrained {}
set tied 0
set listing 0
foreach line [split $setup_text "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
        continue
    }
    if {[regexp {^Warning:} $line]} {
        set listing 0
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
        continue
    }
    if {[scan_input_open $name]} {
        incr tied
    } elseif {$name in $clock_sources} {
        continue
    } else {
        lappend unconstrained $name
    }
}
report_item [expr {[llength $unconstrained] == 0}] "unconstrained endpoints" \
    "[llength $unconstrained] unconstrained, $tied scan inputs open until stitching [lrange $unconstrained 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {int([[$block getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
report_item [expr {[llength $macros] == 12}] "macro count" "[llength $macros] SRAMs"

set illegal {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        lappend illegal "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend illegal "$name off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend illegal "$name turned [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
report_item [expr {[llength $illegal] == 0}] "macro placement" "[llength $illegal] faults [lrange $illegal 0 4]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
report_item [expr {[llength $unconnected] == 0}] "supply pins" \
    "[llength $unconnected] unconnected [lrange $unconnected 0 4]"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    report_item [expr {$net ne "NULL" && [$net getSWires] ne ""}] "grid $net_name" \
        [expr {$net eq "NULL" ? "no net" : "[llength [$net getSWires]] special wire groups"}]
}

if {$failures > 0} {
    puts "CHECK FAIL $failures items"
    exit 1
}
puts "CHECK PASS"
