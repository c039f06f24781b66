# ============================================================================
# pinout.mk : pinout table and pad ring against the pin plan
# ============================================================================

# PINOUT_RUN names the run whose final database the committed table shows
PINOUT_BUILD    := $(BUILD)/checks/pinout
PINOUT_RUN      ?= R27
FINAL_ODB       ?= $(DELIVERED_RESULTS)/final.odb
PINOUT_OPENROAD := timeout 600 openroad -no_init -no_splash -threads 3 -exit

export PINOUT_RUN

.PHONY: pinout pinout_check pinout_check_bad

# ----------------------------------------------------------------------------
# Pinout table
# ----------------------------------------------------------------------------

pinout:
	@test -f $(FINAL_ODB) || (echo "FAIL  $(FINAL_ODB) is missing"; exit 1)
	PINOUT_DB=$(FINAL_ODB) PINOUT_OUT=doc/pinout.rst $(PINOUT_OPENROAD) checks/pinout/write_pinout.tcl

# ----------------------------------------------------------------------------
# Pad ring against the specification
# ----------------------------------------------------------------------------

pinout_check:
	@mkdir -p $(PINOUT_BUILD)
	bash checks/pinout/run_check.sh $(FINAL_ODB) $(PINOUT_BUILD)/final > $(PINOUT_BUILD)/final.rpt 2>&1; \
	    status=$$?; cat $(PINOUT_BUILD)/final.rpt; exit $$status

# Two capture bits swapped on the west side, clk and cap_valid swapped
# between the south and west sides, and ring_out on a 4 mA driver
pinout_check_bad:
	@mkdir -p $(PINOUT_BUILD)
	@test -f $(FINAL_ODB) || (echo "FAIL  $(FINAL_ODB) is missing"; exit 1)
	PINOUT_DB=$(FINAL_ODB) PINOUT_BAD_DB=$(PINOUT_BUILD)/bad.odb $(PINOUT_OPENROAD) checks/pinout/make_bad_pinout.tcl \
	    > $(PINOUT_BUILD)/make_bad.log 2>&1 || (tail -20 $(PINOUT_BUILD)/make_bad.log; exit 1)
	! bash checks/pinout/run_check.sh $(PINOUT_BUILD)/bad.odb $(PINOUT_BUILD)/bad > $(PINOUT_BUILD)/bad.rpt 2>&1
	grep '^FAIL  doc/pinout.rst differs from a fresh generation' $(PINOUT_BUILD)/bad.rpt
	grep -E '^FAIL  west +4  cap_data\[3\] +sg13g2_IOPadIn +found cap_data\[4\].*; cap_data\[3\] is at west 5$$' $(PINOUT_BUILD)/bad.rpt
	grep -E '^FAIL  south +13  clk +sg13g2_IOPadIn +found cap_valid.*; clk is at west 14$$' $(PINOUT_BUILD)/bad.rpt
	grep -E '^FAIL  east +16  ring_out +sg13g2_IOPadOut16mA +found ring_out, sg13g2_IOPadOut4mA, u_pad_ring_out$$' \
	    $(PINOUT_BUILD)/bad.rpt
	grep -E '^pinout check of .*bad.odb: 64 pads against the pin plan, 9 failed$$' $(PINOUT_BUILD)/bad.rpt
	rm -f $(PINOUT_BUILD)/bad.odb
