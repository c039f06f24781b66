# ============================================================================
# fbc_mbist.sdc : memory BIST mode constraints
# ============================================================================

# BIST runs at the functional clocks with the capture port closed, so the
# at-speed constraints apply unchanged
source [file join [file dirname [info script]] fbc_at_speed.sdc]
