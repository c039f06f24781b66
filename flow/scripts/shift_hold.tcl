# ============================================================================
# shift_hold.tcl : hold repair in scan shift mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The shift mode clocks every tree from clk, so chains and capture cycles
# cross trees and the tester's inputs meet registers with no input delay.
# Its constraints are read alone, since they redefine the clocks.
set ::clock_tree_built 1
read_db [file join $results_dir 4_1_cts.odb]
read_liberty_corners
read_sdc [file join $flow_root flow constraints fbc_shift.sdc]
source $platform_dir/setRC.tcl

set_dont_use [concat [flow_config DONT_USE_CELLS] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal [flow_config MIN_ROUTING_LAYER]-[flow_config MAX_ROUTING_LAYER]

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 3

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $cts_hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay max -digits 3
report_design_area

save_stage 4_2_shift_hold
