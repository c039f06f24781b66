# ============================================================================
# fbc_scan_data.sdc : scan data inputs outside scan shift
# ============================================================================

# scan_en is held at 0 by case analysis in the functional and BIST modes, so
# no register takes its scan data input there. The kit's scan flops check
# SCD against the clock whatever SCE is, so those checks are cut in these
# modes. The shift mode times every scan data input at the tester's period.
set_false_path -to [get_pins -hierarchical */SCD]
