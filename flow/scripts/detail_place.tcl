# ============================================================================
# detail_place.tcl : electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage 3_1_place_global

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

proc count_clock_gates {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set gates_before [count_clock_gates]

# One tie cell per load, since the SRAMs' write masks are tied across a
# whole macro edge and a single tie cell there reaches 5 ns of slew
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO

estimate_parasitics -placement

# Fanout trees of wide control nets are built from sg13g2_buf_2 and larger,
# since chains of the smallest buffer cost about 1 ns a level at this corner
set_dont_use sg13g2_buf_1

# Margins leave weak gates on long wires fewer picoseconds to lose, since
# repair without them kept X1 drivers at 1 ns of slew on control fans
repair_design -slew_margin 30 -cap_margin 30
if {[count_clock_gates] != $gates_before} {
    error "repair changed the clock gates from $gates_before to [count_clock_gates]"
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement

# ----------------------------------------------------------------------------
# Setup repair on placement parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Before the tree the forwarded result clock carries no divider or pad delay,
# so the result pins read about 5 ns short; they are left out of this repair
# alone and judged once the tree is built
set_false_path -to [get_ports {res_data* res_valid}]
# Unbounded rebuffering strings long chains of buffers on side paths of the
# merge loop and then fails on them, so buffers are held to 10% of the cells
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 50 \
    -sequence unbuffer,sizeup,swap,buffer,clone -max_buffer_percent 10 -verbose
if {[count_clock_gates] != $gates_before} {
    error "timing repair changed the clock gates from $gates_before to [count_clock_gates]"
}

# ----------------------------------------------------------------------------
# Reset fans
# ----------------------------------------------------------------------------

# Setup repair leaves the recovery paths alone, and repair_design builds the
# reset fans from sg13g2_buf_2 across the die at 0.5 to 0.8 ns a level (R13:
# 11 levels from the core reset synchronizer to a column register, recovery
# -0.202 ns). Every buffer of a reset fan that drives further buffers is
# sized to sg13g2_buf_8; the last level, beside its registers, is kept.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

set reset_fan [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$reset getNet]]
    while {$driver ne "NULL" && [is_buffer $driver] && ![dict exists $reset_fan [$driver getName]]} {
        dict set reset_fan [$driver getName] $driver
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
}
set fan_master [[ord::get_db] findMaster sg13g2_buf_8]
set sized 0
dict for {name buffer} $reset_fan {
    set drives_buffer 0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set drives_buffer 1
        }
    }
    if {$drives_buffer && [[$buffer getMaster] getName] in {sg13g2_buf_2 sg13g2_buf_4}} {
        $buffer swapMaster $fan_master
        incr sized
    }
}
puts "reset fans: [dict size $reset_fan] buffers, $sized sized to sg13g2_buf_8"

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area

save_stage 3_2_place_detail
