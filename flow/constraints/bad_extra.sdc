# ============================================================================
# bad_extra.sdc : a constraint that matches nothing, for the gate's bad case
# ============================================================================

# Deliberate test input: no port of the chip has this name
set_input_delay -clock core_clk 1.0 [get_ports cap_strobe]
