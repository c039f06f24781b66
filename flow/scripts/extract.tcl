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

# The kit's rules are nominal, and sign-off times the slow corner at 1.12
# times their capacitance and the fast corner at 0.88 times. On R18's final
# database the nominal wires read -0.475 ns of setup where sign-off read
# -0.929 ns, and the scaled ones read -0.929 ns, so each corner gets its own
# SPEF, scaled as sign-off scales it.
set spef_root [file rootname $::env(FLOW_EXTRACT_SPEF)]
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${spef_root}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef ${spef_root}_fast.spef
puts "extract: $::env(FLOW_EXTRACT_STAGE) to ${spef_root}_slow.spef and ${spef_root}_fast.spef"
