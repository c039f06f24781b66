# ============================================================================
# Makefile : build, test and sign-off targets of fbc_chip
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
NUM_CORES   ?= 4
CONFIG      := signoff/fbc_chip.toml
BUILD       := build

.PHONY: all ci model cases cases-check unit bench mutants early clean

all: bench

# ----------------------------------------------------------------------------
# Reference model and bench data
# ----------------------------------------------------------------------------

model:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must equal a fresh generation
cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -x '.*' tests/cases $(BUILD)/cases

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

unit:
	bash tests/unit/infra/run.sh
	bash tests/unit/labeler/run.sh
	bash tests/unit/engine/run.sh tb_row_unit
	bash tests/unit/engine/run.sh tb_column_accumulators
	bash tests/unit/engine/run.sh tb_engine

# ----------------------------------------------------------------------------
# Sign-off groups run while working
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

# ----------------------------------------------------------------------------
# The chip as delivered
# ----------------------------------------------------------------------------

# The ring status ECO on the frozen flow's database (eco/eco.mk). make
# signoff judges this flow folder and writes this sign-off run, and every
# hand-off target reads the same two: the views, the grid reports, the
# pinout table and the own checks of the final database.
DELIVERED_FLOW    ?= $(BUILD)/eco/flow
DELIVERED_SIGNOFF ?= $(BUILD)/signoff/eco
DELIVERED_RESULTS := $(DELIVERED_FLOW)/results

include flow/flow.mk
include flow/scan.mk
include checks/checks.mk
include checks/pinout.mk
include flow/views.mk
include checks/proofs.mk
include eco/eco.mk

# Constraints and taps of the placed design in every mode and corner
early: $(FLOW_RESULTS)/3_2_place_detail.odb
	signoff run $(CONFIG) -j $(NUM_CORES) --early $(FLOW_RESULTS)/3_2_place_detail.odb --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The own checks of the routed design (em, trunk_width, wide_space) need the
# back end and run under make signoff; wide_space_bad reads a test pattern
# of its own. BIST is simulated here on the synthesized netlist,
# and the pads, fixed from the floorplan on, are checked on the placement.
# The ECO's bench runs on its patched copy, and its new test on the frozen
# ring, where it must fail.
ci: model cases-check unit mutants xprop xprop_bad place check_place check_place_bad check_floorplan \
    check_floorplan_bad early scan_stitch scan_shift scan_shift_bad scan_enable scan_enable_bad eco_bench \
    eco_bench_frozen_bad wide_space_bad
	$(MAKE) bist_netlist bist_netlist_bad NETLIST=$(FLOW_RESULTS)/1_synth.v
	$(MAKE) pinout_check pinout_check_bad FINAL_ODB=$(FLOW_RESULTS)/3_2_place_detail.odb

clean:
	rm -rf $(BUILD)/*
