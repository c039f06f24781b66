# ============================================================================
# closure_shift_hold.tcl : shift-mode hold endpoints of the closure edits
# ============================================================================

# Read on the edited database with the parasitics of the wires before the
# edits, since the shift constraints redefine the clocks and cannot share
# the closure stage's session. The nets that the edits made or joined have
# no parasitics here, so the list is an estimate that the margin covers.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] closure_procs.tcl]

foreach name {CLOSURE_DB CLOSURE_SPEF CLOSURE_MARGIN CLOSURE_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "closure_shift_hold.tcl needs $name"
    }
}
set ::clock_tree_built 1
read_db $::env(CLOSURE_DB)
read_liberty_corners
read_sdc [file join $flow_root flow constraints fbc_shift.sdc]
source $platform_dir/setRC.tcl
foreach corner [dict keys $corner_views] {
    read_spef -corner $corner [file rootname $::env(CLOSURE_SPEF)]_$corner.spef
}

report_worst_slack -min -digits 3
set pins [hold_endpoints $::env(CLOSURE_MARGIN)]
set file [open $::env(CLOSURE_LIST) w]
dict for {pin slack} $pins {
    puts $file "$pin $slack"
}
close $file
puts "closure_shift_hold: [dict size $pins] endpoints under $::env(CLOSURE_MARGIN) ns at the fast corner"
