# ============================================================================
# load.tcl : kit views, flow settings and stage database
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow settings.tcl]

# Value of an exported variable of the flow configuration
proc flow_config {name} {
    set file [open [file join $::flow_root flow config.mk]]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
        error "flow/config.mk sets no $name"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_masters [list $bitmap_master $summary_master $cluster_master]

set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
                   $io_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    lappend lef_files $sram_dir/lef/$master.lef
}

set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C}
}

proc read_views {} {
    foreach lef $::lef_files {
        read_lef $lef
    }
    read_liberty_corners
}

proc read_liberty_corners {} {
    define_corners {*}[dict keys $::corner_views]
    dict for {corner views} $::corner_views {
        lassign $views stdcell sram io
        read_liberty -corner $corner $::platform_dir/lib/$stdcell.lib
        read_liberty -corner $corner $::io_dir/lib/$io.lib
        foreach master $::sram_masters {
            read_liberty -corner $corner $::sram_dir/lib/${master}_$sram.lib
        }
    }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------

set results_dir $::env(FLOW_RESULTS)
set_thread_count $::env(NUM_CORES)

proc load_stage {name} {
    read_db [file join $::results_dir $name.odb]
    read_liberty_corners
    read_sdc [file join $::flow_root flow constraints fbc_func.sdc]
    source $::platform_dir/setRC.tcl
}

proc save_stage {name} {
    write_db [file join $::results_dir $name.odb]
}
