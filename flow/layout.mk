# LAYOUT
# Stages through global placement. Each reads the previous stage's database
# and writes its own, with its log in $(LAYOUT_DIR)/logs.
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
# The base's own settings add its spare cells.
LAYOUT_SETTINGS ?= flow/spares.tcl
PLACED_DEF ?= $(LAYOUT_DIR)/3_3_place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/3_3_place.v
# A layout with power recovery names the workload's activity table
# (LAYOUT_ACTIVITY); the layout tool's own options come from LAYOUT_HOOKS.
LAYOUT_ACTIVITY ?=
LAYOUT_SDC_EXTRA ?=
LAYOUT_ENV = LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SDC_EXTRA="$(LAYOUT_SDC_EXTRA)" LAYOUT_RESULTS=$(LAYOUT_DIR) \
	LAYOUT_SETTINGS="$(LAYOUT_SETTINGS)" MOD_PERIOD=$(MOD_PERIOD) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	LAYOUT_ACTIVITY=$(LAYOUT_ACTIVITY)
LAYOUT_COMMON = flow/config.tcl flow/common.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC_EXTRA)

# One stage with its log, which ends with the stage's run time
define layout_stage
	mkdir -p $(LAYOUT_LOGS)
	start=$$(date +%s); $(LAYOUT_ENV) $(PNR) $(1) >$(LAYOUT_LOGS)/$(2).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_LOGS)/$(2).log; exit 1; }; \
		echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_LOGS)/$(2).log
endef

# Each stage hangs on a stamp of its inputs' contents, and the stamp waits
# for the previous stage's database. Stamps carry the layout folder's name,
# so that runs in other folders leave these alone.
LAYOUT_STAMP := $(subst /,_,$(LAYOUT_DIR))
STAMP_FILES_$(LAYOUT_STAMP)_floorplan = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl
STAMP_FILES_$(LAYOUT_STAMP)_pdn = $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) flow/pdn.tcl
STAMP_FILES_$(LAYOUT_STAMP)_global_place = $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/global_place.tcl
STAMP_FILES_$(LAYOUT_STAMP)_scan_chains = $(LAYOUT_DIR)/3_1_gpl.odb $(LAYOUT_COMMON) flow/scan_stitch.tcl
STAMP_FILES_$(LAYOUT_STAMP)_place = $(LAYOUT_DIR)/3_2_scan.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/place.tcl \
	flow/spare_cells.tcl
STAMP_FILES_$(LAYOUT_STAMP)_place_report = $(LAYOUT_DIR)/3_3_place.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/report.tcl
# A speed grade's period (MOD_PERIOD, ps) reaches every stage through the SDC.
LAYOUT_VALUES = $(if $(MOD_PERIOD),MOD_PERIOD=$(MOD_PERIOD))
STAMP_VALUES_$(LAYOUT_STAMP)_floorplan = THREADS=$(THREADS) $(LAYOUT_VALUES)
$(foreach stage,pdn global_place scan_chains place place_report cts global_route detail_route final,\
	$(eval STAMP_VALUES_$(LAYOUT_STAMP)_$(stage) = $$(LAYOUT_VALUES)))

$(STAMPS)/$(LAYOUT_STAMP)_floorplan.sha: $(LAYOUT_NETLIST)
$(STAMPS)/$(LAYOUT_STAMP)_pdn.sha: $(LAYOUT_DIR)/1_floorplan.odb
$(STAMPS)/$(LAYOUT_STAMP)_global_place.sha: $(LAYOUT_DIR)/2_pdn.odb
$(STAMPS)/$(LAYOUT_STAMP)_scan_chains.sha: $(LAYOUT_DIR)/3_1_gpl.odb
$(STAMPS)/$(LAYOUT_STAMP)_place.sha: $(LAYOUT_DIR)/3_2_scan.odb
$(STAMPS)/$(LAYOUT_STAMP)_place_report.sha: $(LAYOUT_DIR)/3_3_place.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/$(LAYOUT_STAMP)_floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(STAMPS)/$(LAYOUT_STAMP)_pdn.sha
	$(call layout_stage,flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_1_gpl.odb: $(STAMPS)/$(LAYOUT_STAMP)_global_place.sha
	$(call layout_stage,flow/global_place.tcl,3_1_gpl)

$(LAYOUT_DIR)/3_2_scan.odb: $(STAMPS)/$(LAYOUT_STAMP)_scan_chains.sha
	$(call layout_stage,flow/scan_stitch.tcl,3_2_scan)

$(LAYOUT_DIR)/3_3_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/$(LAYOUT_STAMP)_place.sha
	$(call layout_stage,flow/place.tcl,3_3_place)

# REPORT
# Placed timing at SS with ideal clocks, congestion from a global route, the
# SLVT share and a picture of the placement.
$(LAYOUT_DIR)/reports/place_summary.rpt: $(STAMPS)/$(LAYOUT_STAMP)_place_report.sha
	$(call layout_stage,flow/report.tcl,4_report)

$(LAYOUT_DIR)/place.png: $(PLACED_DEF) flow/picture.tcl
	$(if $(OPENROAD),,$(error the picture needs OPENROAD from the Makefile))
	mkdir -p $(LAYOUT_LOGS)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
		>$(LAYOUT_LOGS)/4_picture.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/4_picture.log; exit 1; }

.PHONY: floorplan pdn global-place scan-chains place place-report check-floorplan
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
global-place: $(LAYOUT_DIR)/3_1_gpl.odb
scan-chains: $(LAYOUT_DIR)/3_2_scan.odb
place: $(LAYOUT_DIR)/3_3_place.odb $(PLACED_DEF) $(PLACED_NETLIST)
place-report: $(LAYOUT_DIR)/reports/place_summary.rpt $(LAYOUT_DIR)/place.png
	@cat $(LAYOUT_DIR)/reports/place_summary.rpt

# FLOORPLAN CHECK
# Floorplan and scan targets. Every run lists the die, pins and macros in
# reports/outline.txt, and a layout that must keep another's outline names
# that listing in FLOORPLAN_REFERENCE.
FLOORPLAN_DESIGN ?= $(LAYOUT_DIR)/3_3_place.odb
FLOORPLAN_REFERENCE ?=

check-floorplan: $(FLOORPLAN_DESIGN)
	mkdir -p $(LAYOUT_LOGS)
	CHECK_DESIGN=$(FLOORPLAN_DESIGN) FLOORPLAN_REFERENCE=$(FLOORPLAN_REFERENCE) $(LAYOUT_ENV) $(PNR) scripts/check_floorplan.tcl \
		>$(LAYOUT_LOGS)/check_floorplan.log 2>&1; status=$$?; \
		grep -E '^(MISS|FLOORPLAN CHECK|utilization|core|keep-outs|pin sides|bus pins|macros|chain|scan flops|routing|outline)' \
		$(LAYOUT_LOGS)/check_floorplan.log; exit $$status

# The base's outline, which the speed grade compares its own with. The base's
# floorplan check writes it. A miss elsewhere in that check is reported by the
# base's own check-floorplan, and only a run that wrote no listing stops here.
BASE_OUTLINE := $(BUILD)/layout/reports/outline.txt

$(BASE_OUTLINE): $(BUILD)/layout/3_3_place.odb scripts/check_floorplan.tcl
	rm -f $@
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_REFERENCE= || test -f $@

# ROUTING
# Clock tree with repair after it, global and detailed route, and the final
# views: database, DEF, netlist, SPEF and GDS. Detailed routing sets its own
# thread count.
ROUTE_COMMON = $(LAYOUT_COMMON) flow/config_route.tcl flow/route_common.tcl $(LAYOUT_HOOKS)
FINAL_VIEWS = $(addprefix $(LAYOUT_DIR)/6_final.,odb def v spef)


STAMP_FILES_$(LAYOUT_STAMP)_cts = $(LAYOUT_DIR)/3_3_place.odb $(LAYOUT_SDC) $(ROUTE_COMMON) flow/cts.tcl $(LAYOUT_ACTIVITY)
STAMP_FILES_$(LAYOUT_STAMP)_global_route = $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC) $(ROUTE_COMMON) flow/global_route.tcl \
	$(LAYOUT_ACTIVITY)
STAMP_FILES_$(LAYOUT_STAMP)_detail_route = $(LAYOUT_DIR)/5_1_grt.odb $(LAYOUT_SDC) $(ROUTE_COMMON) flow/detail_route.tcl
STAMP_FILES_$(LAYOUT_STAMP)_final = $(LAYOUT_DIR)/5_2_route.odb $(LAYOUT_SDC) $(ROUTE_COMMON) flow/final.tcl

$(STAMPS)/$(LAYOUT_STAMP)_cts.sha: $(LAYOUT_DIR)/3_3_place.odb
$(STAMPS)/$(LAYOUT_STAMP)_global_route.sha: $(LAYOUT_DIR)/4_cts.odb
$(STAMPS)/$(LAYOUT_STAMP)_detail_route.sha: $(LAYOUT_DIR)/5_1_grt.odb
$(STAMPS)/$(LAYOUT_STAMP)_final.sha: $(LAYOUT_DIR)/5_2_route.odb

$(LAYOUT_DIR)/4_cts.odb: $(STAMPS)/$(LAYOUT_STAMP)_cts.sha
	$(call layout_stage,flow/cts.tcl,4_cts)

$(LAYOUT_DIR)/5_1_grt.odb: $(STAMPS)/$(LAYOUT_STAMP)_global_route.sha
	$(call layout_stage,flow/global_route.tcl,5_1_grt)

$(LAYOUT_DIR)/5_2_route.odb: $(STAMPS)/$(LAYOUT_STAMP)_detail_route.sha
	$(call layout_stage,flow/detail_route.tcl,5_2_route)

$(FINAL_VIEWS) &: $(STAMPS)/$(LAYOUT_STAMP)_final.sha
	$(call layout_stage,flow/final.tcl,6_final)

# GDS
# KLayout streams the DEF with the kit's layer map and takes each cell's
# layout from the kit's GDS. The SRAM macros have no layout and stay empty.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLACK_BOXES = $(MACROS)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def scripts/merge_gds.py
	mkdir -p $(LAYOUT_LOGS)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --top anatase_mod --tech $(KIT_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) $(addprefix --black-box ,$(GDS_BLACK_BOXES)) \
		--out $@ >$(LAYOUT_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/6_gds.log; exit 1; }
	tail -n 3 $(LAYOUT_LOGS)/6_gds.log

# CLOCK CHECK
# Insertion delay, skew, port registers and the slew at every clock-tree pin
# on the final layout, one session a corner and mode. CLOCK_SLEW_LIMIT
# overrides the slew limit at every corner, and CLOCK_PORT_SHARE and
# CLOCK_PORT_FLOOR the port register limits of flow/config_route.tcl.
CLOCK_CORNERS := SS FF TT
CLOCK_MODES := func shift

# The log name needs the braces, or the shell reads $corner_ as a variable of its own.
clock-report: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.spef
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		log=$(LAYOUT_LOGS)/clock_$${corner}_$$mode.log; \
		CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
			CLOCK_PORT_SHARE=$(CLOCK_PORT_SHARE) CLOCK_PORT_FLOOR=$(CLOCK_PORT_FLOOR) \
			$(LAYOUT_ENV) $(OPENROAD) scripts/clock_report.tcl >$$log 2>&1 || status=1; \
		sed -n '/^clock /,$$p' $$log | grep -v '^\['; \
		grep -q '^CLOCK CHECK PASSED' $$log || { status=1; grep -E '^(FAIL|Error)' $$log; }; \
	done; done; exit $$status

.PHONY: cts global-route detail-route final gds clock-report layout
cts: $(LAYOUT_DIR)/4_cts.odb
global-route: $(LAYOUT_DIR)/5_1_grt.odb
detail-route: $(LAYOUT_DIR)/5_2_route.odb
final: $(FINAL_VIEWS)
gds: $(LAYOUT_DIR)/6_final.gds
layout: gds clock-report

# ROUTED PICTURES
# A picture of the routed layout and a map of the global router's gcell usage.
# OpenROAD writes the picture as a PPM, which is cut to 256 colours, because
# its own PNG of the routes runs to about 1 MB at this width.
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/6_final.def flow/picture.tcl scripts/indexed_png.py
	mkdir -p $(LAYOUT_LOGS)
	PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_DIR)/final.ppm PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl >$(LAYOUT_LOGS)/6_picture.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_LOGS)/6_picture.log; exit 1; }
	OPENBLAS_NUM_THREADS=$(THREADS) python3 scripts/indexed_png.py $(LAYOUT_DIR)/final.ppm $@
	rm $(LAYOUT_DIR)/final.ppm

# One pass over the gcells writes the usage of each gcell, the macro outlines
# and the tracks used by region: window channels, table rows, the logic
# between the rows, the bus bands and the zones to the west and east.
GCELL_USAGE = $(LAYOUT_DIR)/reports/gcell_usage.csv
MACRO_OUTLINES = $(LAYOUT_DIR)/reports/macros.csv
REGION_USAGE = $(LAYOUT_DIR)/reports/region_usage.rpt

$(GCELL_USAGE) $(MACRO_OUTLINES) $(REGION_USAGE) &: $(LAYOUT_DIR)/5_1_grt.odb $(LAYOUT_COMMON) scripts/gcell_usage.tcl
	$(call layout_stage,scripts/gcell_usage.tcl,5_1_gcells)

$(LAYOUT_DIR)/congestion.png: $(GCELL_USAGE) $(MACRO_OUTLINES) scripts/congestion_map.py scripts/indexed_png.py
	python3 scripts/congestion_map.py --usage $(GCELL_USAGE) --macros $(MACRO_OUTLINES) \
		--source $(LAYOUT_DIR)/5_1_grt.odb --out $@ >$(LAYOUT_DIR)/reports/congestion.rpt \
		|| { cat $(LAYOUT_DIR)/reports/congestion.rpt; exit 1; }

.PHONY: final-picture congestion-map region-usage
final-picture: $(LAYOUT_DIR)/final.png
congestion-map: $(LAYOUT_DIR)/congestion.png
	@cat $(LAYOUT_DIR)/reports/congestion.rpt
region-usage: $(REGION_USAGE)
	@cat $(REGION_USAGE)

# HAND-OFF VIEWS
# Liberty at each corner and the abstract LEF, from an SDC without the port
# driver, which the timing model would otherwise count into every arc.
VIEW_CORNERS := SS TT FF
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_SDC = $(VIEWS_DIR)/func_without_driver.sdc

$(VIEW_SDC): $(LAYOUT_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< >$@

$(VIEWS_DIR)/anatase_mod_%.lib: $(FINAL_VIEWS) $(VIEW_SDC) flow/views.tcl
	mkdir -p $(LAYOUT_LOGS)
	VIEW_CORNER=$* $(LAYOUT_ENV) LAYOUT_SDC=$(VIEW_SDC) $(PNR) flow/views.tcl >$(LAYOUT_LOGS)/7_views_$*.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_LOGS)/7_views_$*.log; exit 1; }

$(VIEWS_DIR)/anatase_mod.lef: $(VIEWS_DIR)/anatase_mod_SS.lib

# STAND-ALONE SDC
# Both SDCs source the sign-off command's SDC procedures, which pick the port
# budgets' reference pins from the routed tree, and the pick differs between
# corners. The open timer reads each mode on the final DEF and SPEF at each
# sign-off corner and writes it out with those pins, so that it reads without
# the procedures. The router's own timer picked other pins, which moved the
# port slacks in the open timer by up to 0.5 ps.
SDC_MODES := func shift
SDC_CORNERS := SS FF
SDC_VIEWS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(mode)_$(corner)))
STANDALONE_SDCS = $(foreach view,$(SDC_VIEWS),$(VIEWS_DIR)/anatase_mod_$(view).sdc)
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(word 2,$(subst _, ,$(1)))

SDC_PROCEDURES := /opt/signoff/sdc.tcl

$(VIEWS_DIR)/anatase_mod_%.sdc: $(FINAL_VIEWS) constraints/func.sdc constraints/shift.sdc $(SDC_PROCEDURES) \
		$(ROUTE_COMMON) flow/handoff_sdc.tcl
	mkdir -p $(LAYOUT_LOGS)
	HANDOFF_MODE=$(call sdc_mode,$*) HANDOFF_CORNER=$(call sdc_corner,$*) HANDOFF_SDC=constraints/$(call sdc_mode,$*).sdc \
		HANDOFF_SDC_DIR=$(VIEWS_DIR) $(LAYOUT_ENV) $(OPENROAD) flow/handoff_sdc.tcl >$(LAYOUT_LOGS)/7_sdc_$*.log 2>&1 \
		|| { tail -n 30 $(LAYOUT_LOGS)/7_sdc_$*.log; exit 1; }

# HAND-OFF FOLDER
# One folder for each revision. The kit has one set of extraction rules, so
# the slow and the fast SPEF are copies of one extraction.
HANDOFF_REVISION ?= base
HANDOFF_RUN ?= unrecorded
HANDOFF_DIR = $(BUILD)/handoff/$(HANDOFF_REVISION)
LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/anatase_mod_$(corner).lib)

.PHONY: views revision-handoff handoff
views: $(LIBERTY_VIEWS) $(VIEWS_DIR)/anatase_mod.lef $(STANDALONE_SDCS)

revision-handoff: views $(LAYOUT_DIR)/6_final.gds
	$(if $(strip $(HANDOFF_REVISION)),,$(error HANDOFF_REVISION names no revision))
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for view in odb def gds v; do cp $(LAYOUT_DIR)/6_final.$$view $(HANDOFF_DIR)/anatase_mod.$$view || exit 1; done
	cp $(LAYOUT_DIR)/6_final.spef $(HANDOFF_DIR)/anatase_mod_slow.spef
	cp $(LAYOUT_DIR)/6_final.spef $(HANDOFF_DIR)/anatase_mod_fast.spef
	cp $(VIEWS_DIR)/anatase_mod.lef $(LIBERTY_VIEWS) $(HANDOFF_DIR)/
	cp $(foreach mode,$(SDC_MODES),constraints/$(mode).sdc) $(LAYOUT_SDC_EXTRA) $(STANDALONE_SDCS) $(HANDOFF_DIR)/
	scripts/handoff_manifest --revision $(HANDOFF_REVISION) --run "$(HANDOFF_RUN)" --layout $(LAYOUT_DIR) \
		--one-extraction anatase_mod_slow.spef anatase_mod_fast.spef \
		$(foreach view,$(SDC_VIEWS),--sdc $(view) $(call sdc_mode,$(view)).sdc anatase_mod_$(view).sdc) \
		$(if $(MOD_PERIOD),--period func mod_clk $(MOD_PERIOD)) $(addprefix --sdc-after ,$(notdir $(LAYOUT_SDC_EXTRA))) \
		$(HANDOFF_DIR)
	cat $(HANDOFF_DIR)/MANIFEST.txt

handoff: revision-handoff
