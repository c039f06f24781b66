# ============================================================================
# fbc_func.sdc : functional mode constraints
# ============================================================================

source [file join [file dirname [info script]] fbc_at_speed.sdc]
