# ============================================================================
# views_spef.tcl : typical corner parasitics of the final chip
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The slow and fast files come from the routed reports, whose extraction is
# scaled to 1.12 and 0.88 times the capacitance of the kit's nominal rules, as
# sign-off scales those corners. This is the same extraction, unscaled.
read_db [file join $results_dir final.odb]

set start [clock milliseconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $::env(VIEWS) fbc_chip_typ.spef]
puts [format "wall  %-20s %8.1f s" fbc_chip_typ.spef [expr {([clock milliseconds] - $start) / 1000.0}]]
