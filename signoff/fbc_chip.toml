# ============================================================================
# fbc_chip.toml : sign-off configuration of the flat chip
# ============================================================================

include = "signoff/fbc_chip.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/final.odb"
gds   = "build/flow/results/final.gds"

# ----------------------------------------------------------------------------
# Corners: pad Liberty beside the kit's cells and SRAMs
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/fbc_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/constraints/fbc_mbist.sdc"]

# ----------------------------------------------------------------------------
# Memories: the bench's models carry a fault injector for the BIST runs
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/fbc_sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/fbc_sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/fbc_sram_models.sv"]
