# ============================================================================
# scan.mk : scan chain targets
# ============================================================================

.PHONY: scan_stitch scan_shift scan_shift_bad scan_enable scan_enable_bad

# ----------------------------------------------------------------------------
# Chain stage
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,scan_stitch,flow/scripts/scan_stitch.tcl checks/scan/scan_chains.tcl $(FLOW_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stage,3_3_scan_stitch,scan_stitch,$(FLOW_RESULTS)/3_2_place_detail.odb))

scan_stitch: $(FLOW_RESULTS)/3_3_scan_stitch.odb

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# SCAN_DB may name a later database, such as $(FLOW_RESULTS)/final.odb
SCAN_DB       ?= $(FLOW_RESULTS)/3_3_scan_stitch.odb
SCAN_BUILD    := $(BUILD)/scan
SCAN_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

scan_shift: $(SCAN_DB)
	@mkdir -p $(SCAN_BUILD)/shift
	SCAN_DB=$(abspath $(SCAN_DB)) SCAN_OUT=$(abspath $(SCAN_BUILD))/shift \
	    $(SCAN_OPENROAD) checks/scan/write_netlist.tcl > $(SCAN_BUILD)/shift_netlist.log 2>&1 \
	    || (tail -20 $(SCAN_BUILD)/shift_netlist.log; exit 1)
	cat $(SCAN_BUILD)/shift/chains.rpt
	bash checks/scan/run_shift.sh $(SCAN_BUILD)/shift/netlist.v $(SCAN_BUILD)/shift/lengths.txt $(SCAN_BUILD)/shift/sim

# Chain 3 with one flop bypassed must fail alone, and by its shift, not by a crash
scan_shift_bad: $(SCAN_DB)
	@mkdir -p $(SCAN_BUILD)/shift_bad
	SCAN_DB=$(abspath $(SCAN_DB)) SCAN_OUT=$(abspath $(SCAN_BUILD))/shift_bad SCAN_BREAK=3 \
	    $(SCAN_OPENROAD) checks/scan/write_netlist.tcl > $(SCAN_BUILD)/shift_bad_netlist.log 2>&1 \
	    || (tail -20 $(SCAN_BUILD)/shift_bad_netlist.log; exit 1)
	! bash checks/scan/run_shift.sh $(SCAN_BUILD)/shift_bad/netlist.v $(SCAN_BUILD)/shift_bad/lengths.txt \
	    $(SCAN_BUILD)/shift_bad/sim > $(SCAN_BUILD)/shift_bad.log 2>&1
	grep '^FAIL  chain 3: ' $(SCAN_BUILD)/shift_bad.log
	test "$$(grep -c '^PASS  chain [0-7]: ' $(SCAN_BUILD)/shift_bad.log)" -eq 7

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------

# The cut on the scan data inputs outside shift rests on every SCE being
# the scan_en pad through buffers and delay cells
scan_enable: $(SCAN_DB)
	SCAN_DB=$(abspath $(SCAN_DB)) $(SCAN_OPENROAD) checks/scan/scan_enable.tcl

# One enable tied high must fail, and by the trace, not by a crash
scan_enable_bad: $(SCAN_DB)
	@mkdir -p $(SCAN_BUILD)
	! SCAN_DB=$(abspath $(SCAN_DB)) SCAN_ENABLE_BREAK=1 $(SCAN_OPENROAD) checks/scan/scan_enable.tcl \
	    > $(SCAN_BUILD)/scan_enable_bad.log 2>&1
	grep '^FAIL  scan enables: 1 of ' $(SCAN_BUILD)/scan_enable_bad.log
