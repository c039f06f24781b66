# ============================================================================
# fbc_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# The test clock muxes clock the capture and ring domains from clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Board and variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester strobes
# ----------------------------------------------------------------------------

set tester_inputs  [get_ports {cap_data[*] cap_valid ring_in}]
set tester_outputs [get_ports {cap_ready ring_out res_clk res_valid res_data[*]}]
set tester_clock   [at_mean_arrival core_clk]
set_input_delay  {*}$tester_clock -max 10.0 $tester_inputs
set_input_delay  {*}$tester_clock -min 0.0  $tester_inputs
set_output_delay {*}$tester_clock -max 10.0 $tester_outputs
set_output_delay {*}$tester_clock -min 0.0  $tester_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# In test mode the reset pad clears every register directly and is held
# inactive while shifting, so its paths are bounded with no hold check
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
