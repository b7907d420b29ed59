# LAYOUT
# Stages through global placement. Each reads the previous stage's database
# and writes its own, with its log in $(LAYOUT_DIR)/logs.
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
PLACED_DEF ?= $(LAYOUT_DIR)/3_3_place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/3_3_place.v
LAYOUT_ENV = LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_RESULTS=$(LAYOUT_DIR)
LAYOUT_COMMON = flow/config.tcl flow/common.tcl

# One stage with its log
define layout_stage
	mkdir -p $(LAYOUT_LOGS)
	$(LAYOUT_ENV) $(PNR) $(1) >$(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
endef

# Each stage hangs on a stamp of its inputs' contents, and the stamp waits
# for the previous stage's database. Stamps carry the layout folder's name,
# so that runs in other folders leave these alone.
LAYOUT_STAMP := $(subst /,_,$(LAYOUT_DIR))
STAMP_FILES_$(LAYOUT_STAMP)_floorplan = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl
STAMP_FILES_$(LAYOUT_STAMP)_pdn = $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) flow/pdn.tcl
STAMP_FILES_$(LAYOUT_STAMP)_global_place = $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/global_place.tcl
STAMP_FILES_$(LAYOUT_STAMP)_scan_chains = $(LAYOUT_DIR)/3_1_gpl.odb $(LAYOUT_COMMON) flow/scan_stitch.tcl
STAMP_FILES_$(LAYOUT_STAMP)_place = $(LAYOUT_DIR)/3_2_scan.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/place.tcl
STAMP_FILES_$(LAYOUT_STAMP)_place_report = $(LAYOUT_DIR)/3_3_place.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/report.tcl
STAMP_VALUES_$(LAYOUT_STAMP)_floorplan = THREADS=$(THREADS)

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
	$(if $(OPENROAD),,$(error the picture needs OPENROAD from tools/tools.mk))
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
# Floorplan and scan targets
check-floorplan: $(LAYOUT_DIR)/3_3_place.odb
	mkdir -p $(LAYOUT_LOGS)
	CHECK_DESIGN=$(LAYOUT_DIR)/3_3_place.odb $(LAYOUT_ENV) $(PNR) scripts/check_floorplan.tcl \
		>$(LAYOUT_LOGS)/check_floorplan.log 2>&1; status=$$?; \
		grep -E '^(MISS|FLOORPLAN CHECK|utilization|core|keep-outs|pin sides|bus pins|macros|chain|scan flops|routing)' \
		$(LAYOUT_LOGS)/check_floorplan.log; exit $$status
