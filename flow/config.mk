# ============================================================================
# config.mk : flow settings of fbc_chip for ihp-sg13g2
# ============================================================================

export DESIGN_NAME     = fbc_chip
export DESIGN_NICKNAME = fbc_chip
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# FLOW_VERILOG_FILES replaces the RTL list for a development netlist
FLOW_VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

export VERILOG_FILES      = $(FLOW_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/flow/constraints/fbc_func.sdc

# ----------------------------------------------------------------------------
# Macros and pads
# ----------------------------------------------------------------------------

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAM_TYPES = RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_256x16_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_TYPES),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS  = $(foreach sram,$(SRAM_TYPES),$(SRAM_DIR)/gds/$(sram).gds) \
                         $(IO_DIR)/gds/sg13g2_io.gds \
                         $(PLATFORM_DIR)/gds/bondpad_70x70.gds

export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAM_TYPES),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAM_TYPES),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAM_TYPES),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# Setup closes at the slow corner, so synthesis maps against it
export CORNERS   = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Pads stay out of mapping, or ABC takes input pads as buffers
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                        sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                        sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA \
                        sg13g2_IOPadAnalog sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The area script maps for delay and met the period where the speed script did not
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS     = 1

# Modules are kept so that cells can be counted per unit
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY     = 0.62
export DONT_BUFFER_PORTS = 1
