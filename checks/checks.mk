# ============================================================================
# checks.mk : own checks of the final design
# ============================================================================

CHECKS_BUILD   := $(BUILD)/checks
FINAL_ODB      ?= $(DELIVERED_RESULTS)/final.odb
FINAL_GDS      ?= $(DELIVERED_RESULTS)/final.gds
CHECK_OPENROAD := openroad -no_init -no_splash -threads 3 -exit

.PHONY: final_checks final_checks_bad bist_netlist bist_netlist_bad xprop xprop_bad em em_bad \
        grid_reports grid_reports_bad grid_em grid_ir grid_em_bad grid_ir_bad trunk_width trunk_width_bad \
        wide_space wide_space_bad

final_checks:     bist_netlist xprop em grid_reports trunk_width wide_space
final_checks_bad: bist_netlist_bad xprop_bad em_bad grid_reports_bad trunk_width_bad wide_space_bad

# ----------------------------------------------------------------------------
# Memory BIST on the gate-level netlist
# ----------------------------------------------------------------------------

# NETLIST may name another netlist, such as the synthesized one. It is no
# prerequisite either, since the flow has rules for some netlists.
NETLIST      ?=
BIST_NETLIST := $(or $(NETLIST),$(CHECKS_BUILD)/final.v)

# Written afresh on every run. The final database is never a prerequisite,
# so that a check does not start the flow, and a missing one fails here.
.PHONY: $(CHECKS_BUILD)/final.v

$(CHECKS_BUILD)/final.v:
	@mkdir -p $(@D)
	@test -f $(FINAL_ODB) || (echo "FAIL  $(FINAL_ODB) is missing"; exit 1)
	rm -f $@
	CHECKS_DB=$(FINAL_ODB) CHECKS_NETLIST=$@ $(CHECK_OPENROAD) checks/bist/write_netlist.tcl \
	    > $(CHECKS_BUILD)/final_netlist.log 2>&1 || (tail -20 $(CHECKS_BUILD)/final_netlist.log; exit 1)
	test -s $@

bist_netlist: $(if $(NETLIST),,$(CHECKS_BUILD)/final.v)
	bash checks/bist/run_bist.sh $(BIST_NETLIST) $(CHECKS_BUILD)/bist

# A stuck bit in engine 1's row-summary SRAM must fail that SRAM alone
bist_netlist_bad: $(if $(NETLIST),,$(CHECKS_BUILD)/final.v)
	! bash checks/bist/run_bist.sh $(BIST_NETLIST) $(CHECKS_BUILD)/bist_bad \
	    '+sram_fault=*g_engine[1]*u_summary_sram*@17:3:1' > $(CHECKS_BUILD)/bist_bad.log 2>&1
	grep '^FAIL  engine 1 SRAM 4 (row summary) failed' $(CHECKS_BUILD)/bist_bad.log
	test "$$(grep -c '^PASS  engine [01] SRAM ' $(CHECKS_BUILD)/bist_bad.log)" -eq 11

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

# XPROP_RTL may name a patched copy of the RTL
XPROP_RTL ?= rtl

xprop:
	bash checks/xprop/run_xprop.sh $(XPROP_RTL) $(CHECKS_BUILD)/xprop

# The result port's phase register loses its reset in a copy of the RTL, so
# res_clk and res_valid stay unknown
XPROP_BAD_RTL := $(CHECKS_BUILD)/xprop_bad_rtl

xprop_bad:
	rm -rf $(XPROP_BAD_RTL) && mkdir -p $(XPROP_BAD_RTL)
	cp $(XPROP_RTL)/*.sv $(XPROP_BAD_RTL)/
	sed -i '/^ *phase *<= 1.b0;$$/d' $(XPROP_BAD_RTL)/fbc_result.sv
	! cmp -s $(XPROP_RTL)/fbc_result.sv $(XPROP_BAD_RTL)/fbc_result.sv
	! bash checks/xprop/run_xprop.sh $(XPROP_BAD_RTL) $(CHECKS_BUILD)/xprop_bad > $(CHECKS_BUILD)/xprop_bad.log 2>&1
	grep '^FAIL  res_clk is x at ' $(CHECKS_BUILD)/xprop_bad.log
	grep '^FAIL  res_valid is x at ' $(CHECKS_BUILD)/xprop_bad.log

# ----------------------------------------------------------------------------
# Electromigration of the grid
# ----------------------------------------------------------------------------

# Current files of a sign-off run, one for each core supply net, and the
# database that its analysis read: by default make signoff's run
EM_RUN   ?= $(DELIVERED_SIGNOFF)
EM_DB    ?= $(EM_RUN)/layout/final.odb
EM_FILES ?= $(EM_RUN)/ir/VDD.current.csv $(EM_RUN)/ir/VSS.current.csv
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_CHECK  = CHECKS_DB=$(EM_DB) CHECKS_TECH_LEF=$(TECH_LEF) timeout 1800 $(CHECK_OPENROAD) checks/em/check_em.tcl

em:
	@mkdir -p $(CHECKS_BUILD)
	CHECKS_EM_FILES="$(EM_FILES)" $(EM_CHECK) > $(CHECKS_BUILD)/em.rpt 2>&1; \
	    status=$$?; cat $(CHECKS_BUILD)/em.rpt; exit $$status

# Copies of the VDD file, each with its analysis log, must each fail for
# their own reason: TopVia2 and TopMetal2 rows at 100 times their current,
# the last row cut off, a row on a layer that the technology lacks, and a
# TopMetal2 row whose second node is moved off the die, slanting. A missing
# VSS file must fail too.
EM_BAD     := $(CHECKS_BUILD)/em_bad
EM_VDD     := $(firstword $(EM_FILES))
EM_VDD_LOG := $(dir $(EM_VDD))VDD.log

em_bad:
	@for file in $(EM_DB) $(EM_VDD) $(EM_VDD_LOG); do \
	    test -f $$file || { echo "FAIL  $$file is missing"; exit 1; }; done
	rm -rf $(EM_BAD)
	for case in scaled short layer off; do mkdir -p $(EM_BAD)/$$case; cp $(EM_VDD_LOG) $(EM_BAD)/$$case/VDD.log; done
	awk -F, 'BEGIN { OFS = "," } NR > 1 && $$4 == "TopMetal2" { $$7 = $$7 * 100 } { print }' \
	    $(EM_VDD) > $(EM_BAD)/scaled/VDD.current.csv
	head -n -1 $(EM_VDD) > $(EM_BAD)/short/VDD.current.csv
	awk 'NR == 2 { sub(/^[A-Za-z0-9]+,/, "Metal9,") } { print }' $(EM_VDD) > $(EM_BAD)/layer/VDD.current.csv
	awk -F, 'BEGIN { OFS = "," } !moved && $$1 == "TopMetal2" && $$4 == "TopMetal2" { $$5 = $$5 + 1; $$6 = "-50.0000"; \
	    moved = 1 } { print }' $(EM_VDD) > $(EM_BAD)/off/VDD.current.csv
	! CHECKS_EM_FILES=$(EM_BAD)/scaled/VDD.current.csv $(EM_CHECK) > $(EM_BAD)/scaled.rpt 2>&1
	grep -E '^FAIL  VDD +TopVia2 ' $(EM_BAD)/scaled.rpt
	grep -E '^FAIL  VDD +TopMetal2 ' $(EM_BAD)/scaled.rpt
	! CHECKS_EM_FILES=$(EM_BAD)/short/VDD.current.csv $(EM_CHECK) > $(EM_BAD)/short.rpt 2>&1
	grep -E '^FAIL  .* holds [0-9]+ segments, and its analysis log .* reports [0-9]+ resistors' $(EM_BAD)/short.rpt
	! CHECKS_EM_FILES=$(EM_BAD)/layer/VDD.current.csv $(EM_CHECK) > $(EM_BAD)/layer.rpt 2>&1
	grep -E '^FAIL  .* line 2 names a layer that is no routing layer' $(EM_BAD)/layer.rpt
	! CHECKS_EM_FILES=$(EM_BAD)/off/VDD.current.csv $(EM_CHECK) > $(EM_BAD)/off.rpt 2>&1
	grep -E '^FAIL  VDD: no supply shape under TopMetal2 .* to \([0-9.]+, -50\.000\)$$' $(EM_BAD)/off.rpt
	grep -E '^FAIL  VDD: 1 segments lie on no supply shape of the database' $(EM_BAD)/off.rpt
	! CHECKS_EM_FILES="$(EM_VDD) $(EM_BAD)/missing/VSS.current.csv" $(EM_CHECK) > $(EM_BAD)/missing.rpt 2>&1
	grep -E '^FAIL  .*/missing/VSS.current.csv is missing' $(EM_BAD)/missing.rpt

# ----------------------------------------------------------------------------
# Hand-off reports of the grid
# ----------------------------------------------------------------------------

# The electromigration report is the em check with its tables of the worst
# items of each layer and of every pad connection. The IR report reads the
# voltage files of the same sign-off run.
IR_DIR   ?= $(EM_RUN)/ir
IR_NETS  ?= VDD VSS
IR_CHECK  = CHECKS_IR_NETS="$(IR_NETS)" timeout 600 $(CHECK_OPENROAD) checks/grid/check_ir.tcl
GRID_BAD := $(CHECKS_BUILD)/grid_bad

# Both reports are written whichever of them fails
grid_reports:
	status=0; $(MAKE) --no-print-directory grid_em || status=1; $(MAKE) --no-print-directory grid_ir || status=1; \
	    exit $$status

grid_em:
	@mkdir -p $(CHECKS_BUILD)
	CHECKS_EM_HANDOFF=1 CHECKS_EM_FILES="$(EM_FILES)" $(EM_CHECK) > $(CHECKS_BUILD)/grid_em.rpt 2>&1; \
	    status=$$?; awk '/^Worst ten items/ { tables = 1 } !tables || /^(FAIL|pad connections:|em check)/' \
	    $(CHECKS_BUILD)/grid_em.rpt; exit $$status

grid_ir:
	@mkdir -p $(CHECKS_BUILD)
	CHECKS_IR_DIR=$(IR_DIR) $(IR_CHECK) > $(CHECKS_BUILD)/grid_ir.rpt 2>&1; \
	    status=$$?; cat $(CHECKS_BUILD)/grid_ir.rpt; exit $$status

grid_reports_bad: grid_em_bad grid_ir_bad

# The sign-off run's currents four times over must fail the strap of the
# north VDD pad
grid_em_bad:
	@for file in $(EM_DB) $(EM_FILES) $(addsuffix .log,$(basename $(basename $(EM_FILES)))); do \
	    test -f $$file || { echo "FAIL  $$file is missing"; exit 1; }; done
	rm -rf $(GRID_BAD)/em && mkdir -p $(GRID_BAD)/em
	for file in $(EM_FILES); do \
	    net=$$(basename $$file .current.csv); cp $$(dirname $$file)/$$net.log $(GRID_BAD)/em/; \
	    awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = $$7 * 4 } { print }' $$file > $(GRID_BAD)/em/$$net.current.csv; done
	! CHECKS_EM_HANDOFF=1 CHECKS_EM_FILES="$(addprefix $(GRID_BAD)/em/,$(notdir $(EM_FILES)))" $(EM_CHECK) \
	    > $(GRID_BAD)/em.rpt 2>&1
	grep -E '^FAIL  TopMetal2  VDD  pad strap  u_pad_vdd_north ' $(GRID_BAD)/em.rpt
	grep -E '^pad connections: [0-9]+ items, [1-9][0-9]* over' $(GRID_BAD)/em.rpt

# Voltage files with three times the drop, and their logs, must fail both rails.
# A voltage file with a line cut short must fail on that line.
grid_ir_bad:
	@for net in $(IR_NETS); do for file in $(IR_DIR)/$$net.log $(IR_DIR)/$$net.voltage.csv; do \
	    test -f $$file || { echo "FAIL  $$file is missing"; exit 1; }; done; done
	rm -rf $(GRID_BAD)/ir_scaled $(GRID_BAD)/ir_short && mkdir -p $(GRID_BAD)/ir_scaled $(GRID_BAD)/ir_short
	for net in $(IR_NETS); do \
	    supply=$$(sed -n 's/^Supply voltage *: *\([^ ]*\) V$$/\1/p' $(IR_DIR)/$$net.log); \
	    awk -F, -v supply=$$supply 'BEGIN { OFS = "," } NR > 1 { $$6 = sprintf("%.6f", supply - 3 * (supply - $$6)) } \
	        { print }' $(IR_DIR)/$$net.voltage.csv > $(GRID_BAD)/ir_scaled/$$net.voltage.csv; \
	    awk '/^Worstcase IR drop/ { printf "Worstcase IR drop: %.2e V\n", 3 * $$4; next } \
	        /^Percentage drop/ { printf "Percentage drop  : %.2f %%\n", 3 * $$4; next } { print }' \
	        $(IR_DIR)/$$net.log > $(GRID_BAD)/ir_scaled/$$net.log; done
	! CHECKS_IR_DIR=$(GRID_BAD)/ir_scaled $(IR_CHECK) > $(GRID_BAD)/ir_scaled.rpt 2>&1
	for net in $(IR_NETS); do grep -E "^FAIL  $$net +[0-9]+ " $(GRID_BAD)/ir_scaled.rpt || exit 1; done
	net=$(firstword $(IR_NETS)); cp $(IR_DIR)/$$net.log $(GRID_BAD)/ir_short/; \
	    awk -F, 'BEGIN { OFS = "," } NR == 3 { NF = 5 } { print }' $(IR_DIR)/$$net.voltage.csv \
	    > $(GRID_BAD)/ir_short/$$net.voltage.csv
	! CHECKS_IR_DIR=$(GRID_BAD)/ir_short CHECKS_IR_NETS=$(firstword $(IR_NETS)) timeout 600 $(CHECK_OPENROAD) \
	    checks/grid/check_ir.tcl > $(GRID_BAD)/ir_short.rpt 2>&1
	grep -E '^FAIL  .*/ir_short/$(firstword $(IR_NETS)).voltage.csv line 3 is not a terminal voltage' \
	    $(GRID_BAD)/ir_short.rpt

# ----------------------------------------------------------------------------
# Clock trunk widths
# ----------------------------------------------------------------------------

DB ?= $(FINAL_ODB)

trunk_width:
	@mkdir -p $(CHECKS_BUILD)
	CHECKS_DB=$(DB) timeout 900 $(CHECK_OPENROAD) checks/trunk/check_trunk_width.tcl \
	    > $(CHECKS_BUILD)/trunk_width.rpt 2>&1; status=$$?; cat $(CHECKS_BUILD)/trunk_width.rpt; exit $$status

# A 20 um piece at default width joins the first trunk net of clk, and a
# chain of two 3 um pieces from a buffer pin joins a trunk net of cap_clk
trunk_width_bad:
	@mkdir -p $(CHECKS_BUILD)
	@test -f $(DB) || (echo "FAIL  $(DB) is missing"; exit 1)
	CHECKS_DB=$(DB) CHECKS_BAD_DB=$(CHECKS_BUILD)/trunk_bad.odb timeout 900 $(CHECK_OPENROAD) \
	    checks/trunk/make_bad_trunk.tcl > $(CHECKS_BUILD)/trunk_bad.log 2>&1 || (tail -20 $(CHECKS_BUILD)/trunk_bad.log; exit 1)
	! CHECKS_DB=$(CHECKS_BUILD)/trunk_bad.odb timeout 900 $(CHECK_OPENROAD) checks/trunk/check_trunk_width.tcl \
	    > $(CHECKS_BUILD)/trunk_width_bad.rpt 2>&1
	grep -E '^FAIL  clk ' $(CHECKS_BUILD)/trunk_width_bad.rpt
	grep -E '^ +0\.[0-9]+ um wide, 20\.[0-9]+ um long' $(CHECKS_BUILD)/trunk_width_bad.rpt
	grep -E '^FAIL  cap_clk ' $(CHECKS_BUILD)/trunk_width_bad.rpt
	grep -E '^ +0\.200 um wide, 3\.20 um long at .*, chain of [0-9]+ pieces, ([5-9]|[1-9][0-9])\.[0-9]+ um' \
	    $(CHECKS_BUILD)/trunk_width_bad.rpt

# ----------------------------------------------------------------------------
# TopMetal2 space beside wide lines (TM2.bR as the kit's rule table states it)
# ----------------------------------------------------------------------------

# The kit's deck, which sign-off's DRC item runs, does not find two wide
# TopMetal2 lines side by side (checks/drc/check_wide_space.py), so this
# check stands in for that case on the final GDS
wide_space:
	@mkdir -p $(CHECKS_BUILD)
	timeout 600 klayout -b -r checks/drc/check_wide_space.py -rd input=$(FINAL_GDS) -rd top=fbc_chip \
	    > $(CHECKS_BUILD)/wide_space.rpt 2>&1; status=$$?; cat $(CHECKS_BUILD)/wide_space.rpt; exit $$status

# A test pattern of five pairs of lines, two of which break the rule (the
# two wide lines 3 um apart that the kit's deck misses, and a narrow line
# beside a wide one), and a GDS that is not there
wide_space_bad:
	@mkdir -p $(CHECKS_BUILD)
	klayout -b -r checks/drc/make_bad_wide_space.py -rd output=$(CHECKS_BUILD)/wide_space_bad.gds
	! timeout 600 klayout -b -r checks/drc/check_wide_space.py -rd input=$(CHECKS_BUILD)/wide_space_bad.gds \
	    > $(CHECKS_BUILD)/wide_space_bad.rpt 2>&1
	cat $(CHECKS_BUILD)/wide_space_bad.rpt
	test "$$(grep -c '^FAIL  TM2.bR at ' $(CHECKS_BUILD)/wide_space_bad.rpt)" = 2
	grep -E '^FAIL  TM2.bR at \(50\.00, 11\.50\): 3\.00 um over 100\.00 um' $(CHECKS_BUILD)/wide_space_bad.rpt
	grep -E '^FAIL  TM2.bR at \(50\.00, 212\.21\): 4\.42 um over 100\.00 um' $(CHECKS_BUILD)/wide_space_bad.rpt
	! timeout 600 klayout -b -r checks/drc/check_wide_space.py -rd input=$(CHECKS_BUILD)/wide_space_missing.gds \
	    > $(CHECKS_BUILD)/wide_space_missing.rpt 2>&1
	grep -E '^FAIL  .*wide_space_missing.gds is missing or empty' $(CHECKS_BUILD)/wide_space_missing.rpt
