# ============================================================================
# scan_enable.tcl : every scan enable follows the scan_en pad
# ============================================================================

# The functional and BIST modes cut the scan data inputs, with scan_en held
# at 0 by case analysis. This holds only if every scan flop's SCE is the
# scan_en pad through buffers and hold delay cells alone, which is traced
# here.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set pad [$block findInst u_pad_scan_en]
if {$pad eq "NULL"} {
    puts "FAIL  no scan_en pad"
    exit 1
}
set source [[$pad findITerm p2c] getNet]

# A broken copy ties one enable high
if {[info exists ::env(SCAN_ENABLE_BREAK)] && $::env(SCAN_ENABLE_BREAK) ne ""} {
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_enable_break_tie]
            set high [odb::dbNet_create $block scan_enable_break_high]
            [$tie findITerm L_HI] connect $high
            [$inst findITerm SCE] disconnect
            [$inst findITerm SCE] connect $high
            puts "broken: [$inst getName]/SCE tied high"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set flops 0
set failures {}
set checked {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    set net [[$inst findITerm SCE] getNet]
    set path {}
    while {$net ne "NULL" && $net ne $source} {
        if {[dict exists $checked [$net getName]]} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            lappend failures "[$inst getName]/SCE: [$net getName] has no driver"
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            lappend failures "[$inst getName]/SCE: [$net getName] is driven by $master [[$driver getInst] getName]"
            break
        }
        lappend path [$net getName]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
        lappend failures "[$inst getName]/SCE is open"
    }
    foreach name $path {
        dict set checked $name 1
    }
}

if {!$flops} {
    puts "FAIL  no scan flops in $::env(SCAN_DB)"
    exit 1
}
if {[llength $failures]} {
    puts "FAIL  scan enables: [llength $failures] of $flops scan flops do not follow scan_en"
    foreach failure [lrange $failures 0 9] {
        puts "      $failure"
    }
    exit 1
}
puts "PASS  scan enables: $flops scan flops take SCE from scan_en through buffers and delay cells only"
