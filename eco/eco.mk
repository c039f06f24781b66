# ============================================================================
# eco.mk : ring status ECO on the closure stage's database
# ============================================================================

# The frozen RTL and bench build the closure stage's database. The patches
# here go on a copy of them, the copy is synthesized on its own, and
# ring_eco.tcl builds the changed cones in the routed database. The ECO's
# database then takes the stages from trunk_widen to the GDS in a flow
# folder of its own, the delivered flow folder of the Makefile, and
# signoff/fbc_chip_eco.toml judges it.
ECO_BUILD    := $(BUILD)/eco
ECO_SOURCE   := $(ECO_BUILD)/source
ECO_FLOW     := $(DELIVERED_FLOW)
ECO_RESULTS  := $(ECO_FLOW)/results
ECO_REPORTS  := $(ECO_FLOW)/reports
ECO_LOGS     := $(ECO_FLOW)/logs
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_CONFIG   := signoff/fbc_chip_eco.toml
ECO_SIGNOFF  := $(DELIVERED_SIGNOFF)

.PHONY: eco_source eco_synth eco_layout eco_gds eco_bench eco_bench_frozen_bad eco_signoff eco_checks signoff

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,eco_source,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES)))

$(ECO_SOURCE)/applied: $(FLOW_STAMPS)/eco_source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco_source: $(ECO_SOURCE)/applied

# ----------------------------------------------------------------------------
# Synthesis of the copy and the cone list
# ----------------------------------------------------------------------------

# The copy's file list is read by a make of its own, after the copy exists
eco_synth: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) NUM_CORES=$(NUM_CORES) \
	    FLOW_VERILOG_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | tr '\n' ' ')"

$(ECO_RESULTS)/ring_patch.txt: eco_synth eco/ring_cones.py
	python3 eco/ring_cones.py $(ECO_RESULTS)/1_synth.v $@.new > $(ECO_LOGS)/ring_cones.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,ring_eco,eco/ring_eco.tcl flow/scripts/eco_procs.tcl flow/scripts/closure_procs.tcl \
    flow/scripts/closure_shift_hold.tcl flow/scripts/extract.tcl checks/scan/scan_chains.tcl $(FLOW_SETTINGS) $(FLOW_SDC)))

# The stages after it are made again from it, so their old results go. The
# makes run in the ECO's flow folder have the flow's own rule for the file.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_RESULTS)/5_4_closure.odb: $(FLOW_STAMPS)/ring_eco.sum $(ECO_RESULTS)/ring_patch.txt $(FLOW_RESULTS)/5_4_closure.odb
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/5_5_trunk_widen.odb $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.gds
	ln -sfn $(abspath $(FLOW_RESULTS))/5_4_closure.odb $(ECO_RESULTS)/5_4_ring_start.odb
	FLOW_RESULTS=$(abspath $(ECO_RESULTS)) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) NUM_CORES=$(NUM_CORES) \
	    ECO_START=5_4_ring_start ECO_PATCH=$(abspath $(ECO_RESULTS))/ring_patch.txt \
	    $(OPENROAD) eco/ring_eco.tcl > $(ECO_LOGS)/5_4_ring_eco.log 2>&1 \
	    || (tail -20 $(ECO_LOGS)/5_4_ring_eco.log; exit 1)
endif

eco_layout: $(ECO_RESULTS)/5_4_closure.odb

eco_gds: $(ECO_RESULTS)/5_4_closure.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) NUM_CORES=$(NUM_CORES) -o $(ECO_RESULTS)/5_4_closure.odb \
	    $(ECO_RESULTS)/final.gds route_timing

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------

eco_bench: $(ECO_SOURCE)/applied
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

# The new test must fail on the frozen RTL: the patched bench runs it on
# the unpatched ring
ECO_FROZEN := $(ECO_BUILD)/frozen_bad

eco_bench_frozen_bad: $(ECO_SOURCE)/applied
	rm -rf $(ECO_FROZEN) && mkdir -p $(ECO_FROZEN)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_FROZEN)/
	cp rtl/fbc_ring.sv $(ECO_FROZEN)/rtl/fbc_ring.sv
	sed -e 's|build/eco/source/|$(ECO_FROZEN)/|' eco/design.json > $(ECO_FROZEN)/design.json
	python3 eco/bench_only.py $(ECO_FROZEN)/design.json mbist_reset_start
	sed -e 's|^design *=.*|design = "$(ECO_FROZEN)/design.json"|' $(ECO_CONFIG) > $(ECO_FROZEN)/frozen_bad.toml
	! signoff run $(ECO_FROZEN)/frozen_bad.toml -j $(NUM_CORES) --only design,bench --out $(ECO_FROZEN)/signoff \
	    > $(ECO_FROZEN)/signoff.log 2>&1
	grep -q 'SIGNOFF FAIL' $(ECO_FROZEN)/signoff.log
	python3 -c "import json, sys; checks = json.load(open('$(ECO_FROZEN)/signoff/report.json'))['checks']; \
	    items = checks['bench']['items']; \
	    failed = [i['name'] for i in items if i['status'] == 'fail']; print('failed:', failed); \
	    sys.exit(0 if any('mbist_reset_start' in name for name in failed) else 1)"

# ----------------------------------------------------------------------------
# Sign-off of the ECO and the own checks
# ----------------------------------------------------------------------------

signoff: eco_signoff

# The frozen final database is the start of the [frozen] table
eco_signoff: eco_gds $(FLOW_RESULTS)/final.odb
	status=0; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --record --out $(ECO_SIGNOFF) -D flow=$(ECO_FLOW) || status=1; \
	$(MAKE) -k eco_checks || status=1; \
	exit $$status

eco_checks:
	$(MAKE) -k scan_shift scan_shift_bad final_checks final_checks_bad pinout_check pinout_check_bad \
	    SCAN_DB=$(ECO_RESULTS)/final.odb XPROP_RTL=$(ECO_SOURCE)/rtl
