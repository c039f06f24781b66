# ============================================================================
# views.mk : hand-off views of the chip as delivered
# ============================================================================

# Every input comes from the delivered flow folder, the one that make
# signoff judges (DELIVERED_RESULTS in the Makefile)

VIEWS          := $(BUILD)/views
VIEWS_WORK     := $(BUILD)/views_work
VIEW_CORNERS   := slow typ fast
VIEW_MODES     := func shift mbist
VIEWS_OPENROAD := openroad -no_init -no_splash -threads 3 -exit
VIEWS_ENV      := FLOW_RESULTS=$(abspath $(DELIVERED_RESULTS)) NUM_CORES=3 \
                  VIEWS=$(abspath $(VIEWS)) VIEWS_WORK=$(abspath $(VIEWS_WORK))

VIEW_FILES := $(VIEWS)/fbc_chip.gds $(VIEWS)/fbc_chip.lef $(VIEWS)/fbc_chip.v $(VIEWS)/fbc_chip_pg.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fbc_chip_$(corner).lib $(VIEWS)/fbc_chip_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/fbc_chip_$(mode).sdc)

.PHONY: views views_bad

# ----------------------------------------------------------------------------
# Inputs from the delivered flow folder
# ----------------------------------------------------------------------------

# The results are checked here and never built, so that a missing one fails
# with its name instead of starting the flow. A stamp changes only
# with the checksum of its file.
define view_input
$(VIEWS_WORK)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@test -s $(2) || { echo "FAIL  $(2) is missing, the views need it from make signoff ($(3))"; exit 1; }
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call view_input,odb,$(DELIVERED_RESULTS)/final.odb,make eco_gds))
$(eval $(call view_input,gds,$(DELIVERED_RESULTS)/final.gds,make eco_gds))
$(eval $(call view_input,spef_slow,$(DELIVERED_RESULTS)/final_slow.spef,make eco_gds))
$(eval $(call view_input,spef_fast,$(DELIVERED_RESULTS)/final_fast.spef,make eco_gds))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# A session that fails leaves none of its views behind
define view_session
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEWS_ENV) $(2) $(VIEWS_OPENROAD) flow/scripts/$(1).tcl > $(VIEWS_WORK)/$(3).log 2>&1 \
	    || (rm -f $(4); tail -20 $(VIEWS_WORK)/$(3).log; exit 1)
	@grep -h '^wall' $(VIEWS_WORK)/$(3).log
endef

$(VIEWS)/fbc_chip.gds: $(VIEWS_WORK)/gds.sum
	@mkdir -p $(@D)
	cp $(DELIVERED_RESULTS)/final.gds $@

$(VIEWS)/fbc_chip.lef $(VIEWS)/fbc_chip.v $(VIEWS)/fbc_chip_pg.v &: $(VIEWS_WORK)/odb.sum flow/scripts/views.tcl
	$(call view_session,views,,views,$(VIEWS)/fbc_chip.lef $(VIEWS)/fbc_chip.v $(VIEWS)/fbc_chip_pg.v)

$(VIEWS)/fbc_chip_%.sdc: $(VIEWS_WORK)/odb.sum flow/scripts/views_sdc.tcl flow/constraints/fbc_%.sdc \
                         flow/constraints/fbc_at_speed.sdc
	$(call view_session,views_sdc,VIEWS_MODE=$*,sdc_$*,$@)

$(VIEWS)/fbc_chip_slow.spef $(VIEWS)/fbc_chip_fast.spef: $(VIEWS)/fbc_chip_%.spef: $(VIEWS_WORK)/spef_%.sum
	@mkdir -p $(@D)
	cp $(DELIVERED_RESULTS)/final_$*.spef $@

$(VIEWS)/fbc_chip_typ.spef: $(VIEWS_WORK)/odb.sum flow/scripts/views_spef.tcl
	$(call view_session,views_spef,,spef_typ,$@)

$(VIEWS)/fbc_chip_%.lib: $(VIEWS)/fbc_chip_%.spef $(VIEWS)/fbc_chip_func.sdc $(VIEWS_WORK)/odb.sum \
                         flow/scripts/views_timing.tcl
	$(call view_session,views_timing,VIEWS_CORNER=$*,timing_$*,$@)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

# Each check prints PASS and FAIL lines and fails on any FAIL line, and a
# timer warning or error while a view is read fails it too
VIEWS_DIE_SIDE = $$(echo "source flow/settings.tcl; puts \$$die_side" | tclsh)

define views_check
	status=0; \
	$(VIEWS_ENV) VIEWS_CHECKED=$(abspath $(1)) $(VIEWS_OPENROAD) flow/scripts/check_views.tcl \
	    > $(2)/check_views.rpt 2>&1 || status=1; \
	klayout -b -r flow/scripts/check_view_gds.py -rd gds=$(1)/fbc_chip.gds -rd die=$(VIEWS_DIE_SIDE) \
	    > $(2)/check_gds.rpt 2>&1 || status=1; \
	for mode in $(VIEW_MODES); do \
	    $(VIEWS_ENV) VIEWS_CHECKED=$(abspath $(1)) VIEWS_NETLIST=fbc_chip.v VIEWS_MODE=$$mode \
	        $(VIEWS_OPENROAD) flow/scripts/check_view_netlist.tcl > $(2)/check_$$mode.rpt 2>&1 || status=1; \
	done; \
	$(VIEWS_ENV) VIEWS_CHECKED=$(abspath $(1)) VIEWS_NETLIST=fbc_chip_pg.v \
	    $(VIEWS_OPENROAD) flow/scripts/check_view_netlist.tcl > $(2)/check_pg.rpt 2>&1 || status=1; \
	reports="$(2)/check_views.rpt $(2)/check_gds.rpt $(foreach mode,$(VIEW_MODES),$(2)/check_$(mode).rpt) $(2)/check_pg.rpt"; \
	grep -h '^PASS\|^FAIL\|^INFO' $$reports; \
	if grep -n 'WARNING STA-\|^\[ERROR\|^Error\|Traceback' $$reports; then status=1; fi; \
	for report in $$reports; do grep -q '^views checked\|^PASS' $$report || { echo "FAIL  $$report ends without a result"; status=1; }; done; \
	exit $$status
endef

views: $(VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "FAIL  $$file is missing or empty"; exit 1; }; done
	@$(call views_check,$(VIEWS),$(VIEWS_WORK))
	@ls -l $(VIEW_FILES)

# Doctored copies beside the good views must each fail for their own fault:
# the abstract without pin ring_in, the typical model with no timing group,
# the fast model holding the slow corner's delays under fast conditions and
# the slow SPEF cut short. The views left alone must still pass.
VIEWS_BAD := $(VIEWS_WORK)/bad

views_bad:
	@for file in $(VIEW_FILES); do test -s $$file || { echo "FAIL  $$file is missing, make views writes it"; exit 1; }; done
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$(basename $$file) $(VIEWS_BAD)/; done
	rm $(VIEWS_BAD)/fbc_chip.lef $(VIEWS_BAD)/fbc_chip_typ.lib $(VIEWS_BAD)/fbc_chip_fast.lib $(VIEWS_BAD)/fbc_chip_slow.spef
	awk '/^  PIN ring_in$$/ { skip = 1 } !skip { print } /^  END ring_in$$/ { skip = 0 }' \
	    $(VIEWS)/fbc_chip.lef > $(VIEWS_BAD)/fbc_chip.lef
	awk '/^ *timing\(\) \{$$/ { depth = 1; next } depth { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); next } { print }' \
	    $(VIEWS)/fbc_chip_typ.lib > $(VIEWS_BAD)/fbc_chip_typ.lib
	sed -e 's/fbc_chip_slow_1p08V_125C/fbc_chip_fast_1p32V_m40C/' -e 's/^\( *nom_voltage *: *\)1.08/\11.32/' \
	    -e 's/^\( *nom_temperature *: *\)125.0/\1-40.0/' $(VIEWS)/fbc_chip_slow.lib > $(VIEWS_BAD)/fbc_chip_fast.lib
	head -n 2000000 $(VIEWS)/fbc_chip_slow.spef > $(VIEWS_BAD)/fbc_chip_slow.spef
	! grep -q '^  PIN ring_in$$' $(VIEWS_BAD)/fbc_chip.lef
	! grep -q 'timing()' $(VIEWS_BAD)/fbc_chip_typ.lib
	! $(VIEWS_ENV) VIEWS_CHECKED=$(abspath $(VIEWS_BAD)) $(VIEWS_OPENROAD) flow/scripts/check_views.tcl \
	    > $(VIEWS_WORK)/check_views_bad.rpt 2>&1
	grep '^FAIL  lef            pin ring_in is missing' $(VIEWS_WORK)/check_views_bad.rpt
	grep '^FAIL  lef            55 pins, 56 ports' $(VIEWS_WORK)/check_views_bad.rpt
	grep '^FAIL  liberty typ    pin cap_valid has no setup or hold arc from a clock' $(VIEWS_WORK)/check_views_bad.rpt
	grep '^FAIL  liberty typ    no delay tables' $(VIEWS_WORK)/check_views_bad.rpt
	grep '^FAIL  liberty order  fast .* against slow ' $(VIEWS_WORK)/check_views_bad.rpt
	grep '^FAIL  spef slow      [0-9]* nets' $(VIEWS_WORK)/check_views_bad.rpt
	grep '^PASS  liberty slow   56 pins' $(VIEWS_WORK)/check_views_bad.rpt
	grep '^PASS  spef fast ' $(VIEWS_WORK)/check_views_bad.rpt
