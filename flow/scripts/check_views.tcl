# ============================================================================
# check_views.tcl : abstract, Liberty and SPEF views against the database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set checked $::env(VIEWS_CHECKED)
set failures 0

proc result {ok view detail} {
    if {$ok} {
        puts [format "PASS  %-14s %s" $view $detail]
    } else {
        puts [format "FAIL  %-14s %s" $view $detail]
        incr ::failures
    }
}

proc view_file {view name} {
    set path [file join $::checked $name]
    if {![file isfile $path] || [file size $path] == 0} {
        result 0 $view "$path is missing or empty"
        return ""
    }
    return $path
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ----------------------------------------------------------------------------
# Reference database
# ----------------------------------------------------------------------------

read_db [file join $results_dir final.odb]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

set terms {}
foreach bterm [$block getBTerms] {
    dict set terms [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}
set signal_terms [dict keys [dict filter $terms script {name type} {
    expr {[lindex $type 1] ni {POWER GROUND}}
}]]

# Supply nets and the special nets from pads to bond pads carry no routing
# that the extraction reads. A net with no pin, no port and no wire, as the
# closure stage's buffer removal leaves, is in no view, and is counted apart.
set extracted_nets 0
set empty_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getWire] eq "NULL"} {
        incr empty_nets
    } else {
        incr extracted_nets
    }
}
puts [format "INFO  %-14s %.1f x %.1f um, %d ports (%d signal), %d extracted nets, %d nets without pin or wire" \
    database $die_width $die_height [dict size $terms] [llength $signal_terms] $extracted_nets $empty_nets]

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

proc box_list {boxes} {
    set list {}
    foreach box $boxes {
        lappend list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $list
}

set lef [view_file lef fbc_chip.lef]
if {$lef ne ""} {
    if {[catch {read_lef $lef} message]} {
        result 0 lef "$lef does not read: $message"
    } elseif {[set master [[ord::get_db] findMaster fbc_chip]] eq "NULL"} {
        result 0 lef "$lef holds no macro fbc_chip"
    } else {
        set width  [expr {[$master getWidth] / $dbu}]
        set height [expr {[$master getHeight] / $dbu}]
        result [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] lef \
            [format "size %.1f x %.1f um, die %.1f x %.1f um" $width $height $die_width $die_height]

        set pin_failures 0
        foreach name [dict keys $terms] {
            set mterm [$master findMTerm $name]
            if {$mterm eq "NULL"} {
                result 0 lef "pin $name is missing"
                incr pin_failures
                continue
            }
            set bterm [$block findBTerm $name]
            lassign [dict get $terms $name] io_type sig_type
            if {[$mterm getIoType] ne $io_type || [$mterm getSigType] ne $sig_type} {
                result 0 lef "pin $name is [$mterm getIoType] [$mterm getSigType], the port $io_type $sig_type"
                incr pin_failures
            }
            set lef_boxes {}
            foreach mpin [$mterm getMPins] {
                lappend lef_boxes {*}[box_list [$mpin getGeometry]]
            }
            set port_boxes {}
            foreach bpin [$bterm getBPins] {
                lappend port_boxes {*}[box_list [$bpin getBoxes]]
            }
            if {[lsort $lef_boxes] ne [lsort $port_boxes] || ![llength $lef_boxes]} {
                result 0 lef "pin $name has [llength $lef_boxes] shapes, the port [llength $port_boxes] elsewhere or on other layers"
                incr pin_failures
            }
        }
        set pin_count [llength [$master getMTerms]]
        result [expr {$pin_count == [dict size $terms] && !$pin_failures}] lef \
            "$pin_count pins, [dict size $terms] ports, $pin_failures pins unlike their port"
        result [expr {[llength [$master getObstructions]] > 0}] lef \
            "[llength [$master getObstructions]] obstruction shapes"
    }
}

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

# Clock, constant and hold-checked inputs, as the handed-off constraints set them
set clock_ports {}
set held_ports {}
set hold_ports {}
set sdc [view_file liberty fbc_chip_func.sdc]
if {$sdc ne ""} {
    foreach line [split [read_text $sdc] "\n"] {
        if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
            lappend clock_ports $port
        } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> port]} {
            lappend held_ports $port
        } elseif {[regexp {^set_input_delay .* -min .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
            lappend hold_ports $port
        }
    }
}
puts "INFO  liberty        clocks {$clock_ports}, held {$held_ports}, [llength [lsort -unique $hold_ports]] inputs with hold"

set corners {
    slow {fbc_chip_slow_1p08V_125C 1.08 125}
    typ  {fbc_chip_typ_1p20V_25C   1.20  25}
    fast {fbc_chip_fast_1p32V_m40C 1.32 -40}
}
set mean_delay {}

# Every port must be a pin of the model. Every clock input carries its
# insertion delay, every other input a setup arc (and a hold arc where it
# has a minimum input delay), every output an arc from a clock edge. Held
# inputs and supply pins carry no arc.
proc check_model {corner cell} {
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [expr {$from eq "NULL" ? "" : [$from name]}]]
    }
    set view "liberty $corner"
    set port_failures 0
    set timed 0
    dict for {name type} $::terms {
        if {[$cell find_liberty_port $name] eq "NULL"} {
            result 0 $view "pin $name is missing"
            incr port_failures
            continue
        }
        set roles {}
        foreach arc [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] {
            lassign $arc role from
            if {$from eq "" || $from in $::clock_ports} {
                lappend roles $role
            }
        }
        lassign $type io_type sig_type
        if {$sig_type in {POWER GROUND} || $name in $::held_ports} {
            set needed {}
            set allowed 0
        } elseif {$name in $::clock_ports} {
            set needed {"max clock tree path" "min clock tree path"}
            set allowed 1
        } elseif {$io_type eq "OUTPUT"} {
            set needed {"Reg Clk to Q"}
            set allowed 1
        } elseif {$name in $::hold_ports} {
            set needed {setup hold}
            set allowed 1
        } else {
            set needed {setup}
            set allowed 1
        }
        set missing {}
        foreach role $needed {
            if {$role ni $roles} {
                lappend missing $role
            }
        }
        if {[llength $missing]} {
            result 0 $view "pin $name has no [join $missing { or }] arc from a clock"
            incr port_failures
        } elseif {!$allowed && [llength $roles]} {
            result 0 $view "pin $name should carry no arc, it has [llength $roles]"
            incr port_failures
        } elseif {[llength $needed]} {
            incr timed
        }
    }
    result [expr {!$port_failures}] $view \
        "[dict size $::terms] pins, $timed timed from the clocks, $port_failures unlike the ports"
}

dict for {corner expected} $corners {
    lassign $expected library_name voltage temperature
    set lib [view_file "liberty $corner" fbc_chip_$corner.lib]
    if {$lib eq ""} {
        continue
    }
    set text [read_text $lib]
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> lib_voltage]
        || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> lib_temperature]} {
        result 0 "liberty $corner" "$lib gives no nominal voltage and temperature"
    } else {
        result [expr {abs($lib_voltage - $voltage) < 0.001 && abs($lib_temperature - $temperature) < 0.001}] \
            "liberty $corner" "$lib_voltage V, $lib_temperature C, the corner $voltage V, $temperature C"
    }

    if {[catch {read_liberty $lib} message]} {
        result 0 "liberty $corner" "$lib does not read: $message"
        continue
    }
    set library [sta::find_liberty $library_name]
    if {$library eq "NULL"} {
        result 0 "liberty $corner" "$lib holds no library $library_name"
        continue
    }
    set cell [$library find_liberty_cell fbc_chip]
    if {$cell eq "NULL"} {
        result 0 "liberty $corner" "$library_name holds no cell fbc_chip"
        continue
    }
    check_model $corner $cell

    set values {}
    foreach {match numbers} [regexp -all -inline {cell_(?:rise|fall)\([^\)]*\)\s*\{[^\}]*?values\("([^"]*)"\)} $text] {
        lappend values {*}[split [string map {" " ""} $numbers] ,]
    }
    if {[llength $values]} {
        dict set mean_delay $corner [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        puts [format "INFO  %-14s mean of %d delay values %.3f ns" "liberty $corner" [llength $values] \
            [dict get $mean_delay $corner]]
    } else {
        result 0 "liberty $corner" "no delay tables"
    }
}

# A model written with another corner's Liberty loaded takes that corner's
# delays, so each corner's delays must lie below the next slower one's
foreach {slower faster} {slow typ typ fast slow fast} {
    if {[dict exists $mean_delay $slower] && [dict exists $mean_delay $faster]} {
        set slow_mean [dict get $mean_delay $slower]
        set fast_mean [dict get $mean_delay $faster]
        result [expr {$fast_mean < 0.95 * $slow_mean}] "liberty order" \
            [format "$faster %.3f ns against $slower %.3f ns" $fast_mean $slow_mean]
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set net_counts {}
foreach corner [dict keys $corners] {
    set spef [view_file "spef $corner" fbc_chip_$corner.spef]
    if {$spef eq ""} {
        continue
    }
    set file [open $spef]
    set header [read $file 2000]
    close $file
    if {![regexp {\*DESIGN "fbc_chip"} $header]} {
        result 0 "spef $corner" "$spef names no design fbc_chip"
    }
    # Counts of the nets and of the port lines between *PORTS and the next section
    set counts [exec awk {
        /^\*D_NET/ { nets++ }
        /^\*PORTS/ { ports = 1; next }
        ports && /^\*[A-Z]/ { ports = 0 }
        ports && NF == 2 { port_lines++ }
        END { print nets + 0, port_lines + 0 }
    } $spef]
    lassign $counts net_count port_count
    dict set net_counts $corner $net_count
    result [expr {$net_count == $extracted_nets && $port_count == [llength $signal_terms]}] "spef $corner" \
        "$net_count nets, $port_count ports, the database $extracted_nets nets (and $empty_nets without pin or wire), [llength $signal_terms] signal ports"
}

puts "\nviews checked: $checked, failures: $failures"
exit [expr {$failures ? 1 : 0}]
