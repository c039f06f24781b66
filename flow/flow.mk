# ============================================================================
# flow.mk : implementation stages from synthesis to GDS
# ============================================================================

# FLOW_BUILD and FLOW_VERILOG_FILES may be given on the command line to run
# the stages on another netlist in a folder of its own, and FLOW_CORE_SIDE
# to size the core of a trial run before RTL freeze
NUM_CORES          ?= 4
BUILD              ?= build
FLOW_BUILD         ?= $(BUILD)/flow
FLOW_VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_CORE_SIDE     ?=

# Database that the clock tree starts from: the channel buffers on the scan
# stage's, or the detailed placement on a netlist without stitched chains
FLOW_PLACED        ?= 3_4_channel_buffers

FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/fbc_chip/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/fbc_chip/base

FLOW_ENV := FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
            FLOW_NETLIST=$(abspath $(FLOW_RESULTS))/1_synth.v FLOW_CORE_SIDE=$(FLOW_CORE_SIDE) \
            FLOW_PLACED=$(FLOW_PLACED) NUM_CORES=$(NUM_CORES)
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

FLOW_SETTINGS := flow/config.mk flow/settings.tcl flow/scripts/load.tcl
# Only the functional constraints are read by the stages, so edits of the
# other modes' files rebuild nothing
FLOW_SDC      := flow/constraints/fbc_func.sdc flow/constraints/fbc_at_speed.sdc

.PHONY: synth floorplan macro_place scan_replace pdn global_place detail_place place channel_buffers \
        place_timing place_image check_floorplan check_floorplan_bad cts shift_hold global_route grt_repair \
        detail_route eco eco_shift long_wires closure trunk_widen final gds route_timing clock_groups route_image signoff \
        signoff_frozen FORCE

FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the checksums of its inputs (and a line of
# settings from the command line) change, so a stage reruns on a changed
# file and not on a touched one
define content_stamp
$(FLOW_STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo "$(3)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(FLOW_VERILOG_FILES) flow/config.mk))
$(eval $(call content_stamp,floorplan,flow/scripts/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC),core side $(FLOW_CORE_SIDE)))
$(eval $(call content_stamp,macro_place,flow/scripts/macro_place.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,scan_replace,flow/scripts/scan_replace.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,pdn,flow/scripts/pdn.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,global_place,flow/scripts/global_place.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,detail_place,flow/scripts/detail_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC)))
$(eval $(call content_stamp,channel_buffers,flow/scripts/channel_buffers.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,cts,flow/scripts/cts.tcl $(FLOW_SETTINGS) $(FLOW_SDC),placed $(FLOW_PLACED)))
$(eval $(call content_stamp,shift_hold,flow/scripts/shift_hold.tcl flow/constraints/fbc_shift.sdc $(FLOW_SETTINGS)))
$(eval $(call content_stamp,global_route,flow/scripts/global_route.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,grt_repair,flow/scripts/grt_repair.tcl $(FLOW_SETTINGS) $(FLOW_SDC)))
$(eval $(call content_stamp,detail_route,flow/scripts/detail_route.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,eco,flow/scripts/eco.tcl flow/scripts/eco_procs.tcl flow/scripts/extract.tcl $(FLOW_SETTINGS) $(FLOW_SDC)))
$(eval $(call content_stamp,eco_shift,flow/scripts/eco_shift.tcl flow/scripts/eco_procs.tcl flow/scripts/extract.tcl flow/constraints/fbc_shift.sdc $(FLOW_SETTINGS)))
$(eval $(call content_stamp,long_wires,flow/scripts/long_wires.tcl flow/scripts/eco_procs.tcl flow/scripts/extract.tcl $(FLOW_SETTINGS) $(FLOW_SDC)))
$(eval $(call content_stamp,closure,flow/scripts/closure.tcl flow/scripts/closure_procs.tcl flow/scripts/closure_shift_hold.tcl flow/scripts/eco_procs.tcl flow/scripts/extract.tcl flow/constraints/fbc_shift.sdc $(FLOW_SETTINGS) $(FLOW_SDC)))
$(eval $(call content_stamp,trunk_widen,flow/scripts/trunk_widen.tcl checks/trunk/trunk_nets.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,final,flow/scripts/final.tcl flow/scripts/ring_space.tcl $(FLOW_SETTINGS) $(FLOW_SDC)))
$(eval $(call content_stamp,gds,flow/scripts/seal_fill.sh flow/scripts/metal_fill.py flow/scripts/activ_fill.py flow/settings.tcl))

# One stage: script, stamp, previous database, log
define flow_stage
$(FLOW_RESULTS)/$(1).odb: $(FLOW_STAMPS)/$(2).sum $(3)
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(FLOW_ENV) $(OPENROAD) flow/scripts/$(2).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/$(1).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
	    NUM_CORES=$(NUM_CORES) FLOW_VERILOG_FILES="$(abspath $(FLOW_VERILOG_FILES))" \
	    do-yosys-canonicalize do-yosys > $(FLOW_LOGS)/1_synth.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/1_synth.log; exit 1)
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW_RESULTS)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, macros, scan replacement and grid
# ----------------------------------------------------------------------------

$(eval $(call flow_stage,2_1_floorplan,floorplan,$(FLOW_RESULTS)/1_synth.v))
$(eval $(call flow_stage,2_2_macro_place,macro_place,$(FLOW_RESULTS)/2_1_floorplan.odb))
$(eval $(call flow_stage,2_3_scan_replace,scan_replace,$(FLOW_RESULTS)/2_2_macro_place.odb))
$(eval $(call flow_stage,2_4_pdn,pdn,$(FLOW_RESULTS)/2_3_scan_replace.odb))

floorplan:    $(FLOW_RESULTS)/2_1_floorplan.odb
macro_place:  $(FLOW_RESULTS)/2_2_macro_place.odb
scan_replace: $(FLOW_RESULTS)/2_3_scan_replace.odb
pdn:          $(FLOW_RESULTS)/2_4_pdn.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(eval $(call flow_stage,3_1_place_global,global_place,$(FLOW_RESULTS)/2_4_pdn.odb))
$(eval $(call flow_stage,3_2_place_detail,detail_place,$(FLOW_RESULTS)/3_1_place_global.odb))

global_place: $(FLOW_RESULTS)/3_1_place_global.odb
detail_place: $(FLOW_RESULTS)/3_2_place_detail.odb
place:        detail_place

$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_RESULTS)/3_2_place_detail.odb flow/scripts/report_timing.tcl
	$(FLOW_ENV) $(OPENROAD) flow/scripts/report_timing.tcl > $(FLOW_LOGS)/place_timing.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/place_timing.log; exit 1)

place_timing: $(FLOW_REPORTS)/place_timing.rpt

# The picture needs the GUI build of openroad, run without a display
$(FLOW_BUILD)/placed.png: $(FLOW_RESULTS)/3_2_place_detail.odb flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) openroad -no_init -no_splash -gui flow/scripts/save_image.tcl \
	    > $(FLOW_LOGS)/placed_image.log 2>&1
	test -s $@

place_image: $(FLOW_BUILD)/placed.png

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

check_floorplan: $(FLOW_RESULTS)/3_2_place_detail.odb
	$(FLOW_ENV) $(OPENROAD) flow/check_floorplan.tcl

# The checker must fail on a database that breaks the targets: an SRAM
# turned, the clock pad on the west edge, a cell inside a keep-out and one
# inside a channel beside bank 1. Each of the four must be listed, so a crash
# is no pass.
check_floorplan_bad: $(FLOW_RESULTS)/3_2_place_detail.odb
	$(FLOW_ENV) $(OPENROAD) flow/scripts/make_bad_floorplan.tcl > $(FLOW_LOGS)/bad_floorplan.log 2>&1
	! $(FLOW_ENV) FLOW_CHECK_DB=$(abspath $(FLOW_RESULTS))/bad_floorplan.odb \
	    $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_REPORTS)/bad_floorplan.rpt 2>&1
	grep '^FAIL  macro orientation' $(FLOW_REPORTS)/bad_floorplan.rpt
	grep '^FAIL  pad side .*clk.*west' $(FLOW_REPORTS)/bad_floorplan.rpt
	grep '^FAIL  keep-out cells' $(FLOW_REPORTS)/bad_floorplan.rpt
	grep '^FAIL  channel cells' $(FLOW_REPORTS)/bad_floorplan.rpt

# ----------------------------------------------------------------------------
# Placement gate
# ----------------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches nothing (any
# timer warning while the constraints are read), an illegal macro or an
# unconnected supply pin of the globally placed design
check_place: $(FLOW_RESULTS)/3_1_place_global.odb
	@mkdir -p $(FLOW_REPORTS)
	$(FLOW_ENV) $(OPENROAD) flow/scripts/check_place.tcl > $(FLOW_REPORTS)/check_place.rpt 2>&1 \
	    || (grep -v '^\[INFO' $(FLOW_REPORTS)/check_place.rpt | tail -20; exit 1)
	! grep -n 'WARNING STA-\|ERROR' $(FLOW_REPORTS)/check_place.rpt
	grep -v '^\[INFO' $(FLOW_REPORTS)/check_place.rpt | grep '^PASS\|^FAIL\|^CHECK'

# The gate must refuse a database with an SRAM on its neighbour, a register
# without clock, a cell without ground and a constraint on a missing port,
# and list each of them
check_place_bad: $(FLOW_RESULTS)/3_1_place_global.odb
	@mkdir -p $(FLOW_REPORTS)
	$(FLOW_ENV) $(OPENROAD) flow/scripts/make_bad_place.tcl > $(FLOW_LOGS)/bad_place.log 2>&1
	! $(FLOW_ENV) FLOW_CHECK_STAGE=bad_place FLOW_CHECK_SDC=$(abspath flow/constraints/bad_extra.sdc) \
	    $(OPENROAD) flow/scripts/check_place.tcl > $(FLOW_REPORTS)/bad_place.rpt 2>&1
	grep '^FAIL  macro placement .*overlaps' $(FLOW_REPORTS)/bad_place.rpt
	grep '^FAIL  unconstrained endpoints' $(FLOW_REPORTS)/bad_place.rpt
	grep '^FAIL  supply pins' $(FLOW_REPORTS)/bad_place.rpt
	grep 'WARNING STA-.*cap_strobe' $(FLOW_REPORTS)/bad_place.rpt

# ----------------------------------------------------------------------------
# Clock trees and routing
# ----------------------------------------------------------------------------

$(eval $(call flow_stage,3_4_channel_buffers,channel_buffers,$(FLOW_RESULTS)/3_3_scan_stitch.odb))
$(eval $(call flow_stage,4_1_cts,cts,$(FLOW_RESULTS)/$(FLOW_PLACED).odb))
$(eval $(call flow_stage,4_2_shift_hold,shift_hold,$(FLOW_RESULTS)/4_1_cts.odb))
$(eval $(call flow_stage,5_1_grt,global_route,$(FLOW_RESULTS)/4_2_shift_hold.odb))
$(eval $(call flow_stage,5_1_grt_repair,grt_repair,$(FLOW_RESULTS)/5_1_grt.odb))
$(eval $(call flow_stage,5_2_route,detail_route,$(FLOW_RESULTS)/5_1_grt_repair.odb))
# Repair on the routed wires, the last stage before the final database.
# The extraction runs in a session of its own, since in the routing session
# it rewrites the wires (R8). The reroute draws every clock net with a
# non-default rule again whole, with the changed nets: R10 rerouted only
# the changed nets and left 690 clock nets open
$(eval $(call flow_stage,5_3_eco,eco,$(FLOW_RESULTS)/5_2_route.odb))

# Hold repair of the shift mode on the routed wires, with the drivers of
# pins over a slew or capacitance limit on the extracted wires sized up,
# and the final database from it
$(eval $(call flow_stage,5_4_eco_shift,eco_shift,$(FLOW_RESULTS)/5_3_eco.odb))

# Weak drivers on failing paths whose nets the reroutes lengthened
$(eval $(call flow_stage,5_4_long_wires,long_wires,$(FLOW_RESULTS)/5_4_eco_shift.odb))

# Delay chains on failing setup paths, clock gates of late registers and
# hold at single pins, on the routed wires
$(eval $(call flow_stage,5_4_closure,closure,$(FLOW_RESULTS)/5_4_long_wires.odb))

# Narrow trunk pieces redrawn at the trunk width where the spacing allows
$(eval $(call flow_stage,5_5_trunk_widen,trunk_widen,$(FLOW_RESULTS)/5_4_closure.odb))
$(eval $(call flow_stage,final,final,$(FLOW_RESULTS)/5_5_trunk_widen.odb))

channel_buffers: $(FLOW_RESULTS)/3_4_channel_buffers.odb
cts:          $(FLOW_RESULTS)/4_1_cts.odb
shift_hold:   $(FLOW_RESULTS)/4_2_shift_hold.odb
global_route: $(FLOW_RESULTS)/5_1_grt.odb
grt_repair:   $(FLOW_RESULTS)/5_1_grt_repair.odb
detail_route: $(FLOW_RESULTS)/5_2_route.odb
eco:          $(FLOW_RESULTS)/5_3_eco.odb
eco_shift:    $(FLOW_RESULTS)/5_4_eco_shift.odb
long_wires:   $(FLOW_RESULTS)/5_4_long_wires.odb
closure:      $(FLOW_RESULTS)/5_4_closure.odb
trunk_widen:  $(FLOW_RESULTS)/5_5_trunk_widen.odb
final:        $(FLOW_RESULTS)/final.odb

# ----------------------------------------------------------------------------
# GDS with seal ring and fill
# ----------------------------------------------------------------------------

$(FLOW_RESULTS)/final.gds: $(FLOW_STAMPS)/gds.sum $(FLOW_RESULTS)/final.odb
	FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) FLOW_LOGS=$(abspath $(FLOW_LOGS)) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
	    bash flow/scripts/seal_fill.sh > $(FLOW_LOGS)/6_gds.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/6_gds.log; exit 1)

gds: $(FLOW_RESULTS)/final.gds

# ----------------------------------------------------------------------------
# Routed reports and picture
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, each in a session of its own
$(FLOW_REPORTS)/route_timing_%.rpt: $(FLOW_RESULTS)/final.odb flow/scripts/route_report.tcl
	$(FLOW_ENV) FLOW_CORNER=$* $(OPENROAD) flow/scripts/route_report.tcl > $(FLOW_LOGS)/route_timing_$*.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/route_timing_$*.log; exit 1)

route_timing: $(FLOW_REPORTS)/route_timing_slow.rpt $(FLOW_REPORTS)/route_timing_fast.rpt

# Clock arrival per sink group at the slow corner, after the tree on the
# placement estimate and at the end on the slow corner's extracted wires
$(FLOW_REPORTS)/clock_groups_4_1_cts.rpt: $(FLOW_RESULTS)/4_1_cts.odb flow/scripts/clock_report.tcl
	$(FLOW_ENV) FLOW_CLOCK_STAGE=4_1_cts $(OPENROAD) flow/scripts/clock_report.tcl > $(FLOW_LOGS)/clock_groups_4_1_cts.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/clock_groups_4_1_cts.log; exit 1)

$(FLOW_REPORTS)/clock_groups_final.rpt: $(FLOW_REPORTS)/route_timing_slow.rpt flow/scripts/clock_report.tcl
	$(FLOW_ENV) FLOW_CLOCK_STAGE=final $(OPENROAD) flow/scripts/clock_report.tcl > $(FLOW_LOGS)/clock_groups_final.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/clock_groups_final.log; exit 1)

clock_groups: $(FLOW_REPORTS)/clock_groups_4_1_cts.rpt $(FLOW_REPORTS)/clock_groups_final.rpt

$(FLOW_BUILD)/routed.png: $(FLOW_RESULTS)/final.odb flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_IMAGE_STAGE=final openroad -no_init -no_splash -gui \
	    flow/scripts/save_image.tcl > $(FLOW_LOGS)/routed_image.log 2>&1
	test -s $@

route_image: $(FLOW_BUILD)/routed.png

# ----------------------------------------------------------------------------
# Sign-off of the routed chip, every check in every mode
# ----------------------------------------------------------------------------

# The chip as delivered is the ring status ECO on this flow's database, and
# make signoff judges that (eco/eco.mk). signoff_frozen judges the frozen
# database without the ECO.
SIGNOFF_OUT ?= $(BUILD)/signoff/full

# The own checks follow the sign-off run whatever its verdict, since the
# electromigration check reads its current files; either failing fails here.
# They run with -k, so that one failing check does not hide the rest (R9's
# run stopped at the electromigration check, before the grid reports, the
# trunk widths and the failing cases)
signoff_frozen: $(FLOW_RESULTS)/final.gds route_timing clock_groups
	status=0; \
	signoff run signoff/fbc_chip.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT) -D flow=$(FLOW_BUILD) || status=1; \
	$(MAKE) -k scan_shift scan_shift_bad final_checks final_checks_bad SCAN_DB=$(FLOW_RESULTS)/final.odb \
	    FINAL_ODB=$(FLOW_RESULTS)/final.odb FINAL_GDS=$(FLOW_RESULTS)/final.gds EM_RUN=$(SIGNOFF_OUT) || status=1; \
	exit $$status
