# ============================================================================
# extract.tcl : parasitics of a routed stage, in a session of its own
# ============================================================================

# OpenRCX rewrites the wires of every net it extracts. A detailed route in
# the same session then reads those wires as routes of their own and ends
# its first pass with over a million violations (R8's repair on the routed
# wires), so a stage that routes again takes its parasitics from here.

source [file join [file dirname [info script]] load.tcl]

foreach name {FLOW_EXTRACT_STAGE FLOW_EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract.tcl needs $name"
    }
}
set ::clock_tree_built 1
load_stage $::env(FLOW_EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
puts "extract: $::env(FLOW_EXTRACT_STAGE) to $::env(FLOW_EXTRACT_SPEF)"
