# OWN CHECKS
# Scan shift through every chain, unknown control outputs after reset, and the
# SLVT share of the placed cells. The four-state runs take their command line
# from four_state_run in tools/checks_tools.mk.
CHECKS_DIR := $(BUILD)/checks
# The checks take the placed layout, or the routed one with CHECK_STAGE=final.
CHECK_NETLIST ?= $(if $(filter final,$(CHECK_STAGE)),$(LAYOUT_DIR)/6_final.v,$(PLACED_NETLIST))
CHECK_DEF ?= $(if $(filter final,$(CHECK_STAGE)),$(LAYOUT_DIR)/6_final.def,$(PLACED_DEF))
SLVT_LIMIT_PCT := 28
MODEL_FILES := $(wildcard models/*.sv)
four_state_command = $(if $(four_state_run),$(call four_state_run,$(1),$(2)),$(error the four-state checks need four_state_run from tools/checks_tools.mk))

.PHONY: checks scan-shift xcheck xcheck-rtl xcheck-netlist slvt-share
checks: scan-shift xcheck slvt-share

# CELL MODELS
# Written from the SS Liberty of every flavour. The Liberty gives the clock
# gate no function, so its model comes from models/ with the macros. The
# layout sizes some clock gates up, so every other size and flavour of the
# gate gets a copy of that model under its own name.
CELL_MODELS := $(CHECKS_DIR)/cells.v
CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(call kit_libs,$(vt)))
GATE_MODEL := models/ICGx1_ASAP7_75t_R.sv

$(CELL_MODELS): $(CELL_LIBERTY) $(GATE_MODEL) scripts/checks.mk
	mkdir -p $(CHECKS_DIR)
	yosys -q -l $(CHECKS_DIR)/cells.log \
		-p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part'
	for cell in $$(zcat -f $(CELL_LIBERTY) | sed -n 's/^ *cell *( *\(ICG[^ )]*\) *).*/\1/p' | sort -u); do \
		[ $$cell = $(basename $(notdir $(GATE_MODEL))) ] || sed "s/$(basename $(notdir $(GATE_MODEL)))/$$cell/" $(GATE_MODEL); \
	done >>$@.part
	mv $@.part $@

# SCAN SHIFT
SCAN_DIR := $(CHECKS_DIR)/scan

scan-shift: $(CHECK_NETLIST) $(CELL_MODELS)
	scripts/scan_shift.py $(CHECK_NETLIST) --cells $(CELL_MODELS) --work $(SCAN_DIR) \
		--simulator "$(call four_state_command,scan_shift_tb,$(SCAN_DIR)/files.f)"

# UNKNOWN CONTROL OUTPUTS
# The RTL runs at its default SKEW_TAPS.
XCHECK_RTL_DIR := $(CHECKS_DIR)/xcheck_rtl
XCHECK_NETLIST_DIR := $(CHECKS_DIR)/xcheck_netlist
XCHECK_TESTBENCH ?= tests/xcheck/xcheck_tb.sv

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	scripts/xcheck.py $(shell cat $(SIM_LIST)) --testbench $(XCHECK_TESTBENCH) --work $(XCHECK_RTL_DIR) \
		--simulator "$(call four_state_command,xcheck_tb,$(XCHECK_RTL_DIR)/files.f)"

xcheck-netlist: $(CHECK_NETLIST) $(CELL_MODELS)
	scripts/xcheck.py $(CELL_MODELS) $(MODEL_FILES) $(CHECK_NETLIST) --testbench $(XCHECK_TESTBENCH) --work $(XCHECK_NETLIST_DIR) \
		--simulator "$(call four_state_command,xcheck_tb,$(XCHECK_NETLIST_DIR)/files.f)"

# SLVT SHARE
slvt-share: $(CHECK_DEF)
	scripts/slvt_share.py $(CHECK_DEF) --limit $(SLVT_LIMIT_PCT)

# SPARE CHECK
# The spares of a layout with spare settings. A metal-only revision sets
# SPARE_USE=allowed, and the log lists the spares that it takes.
SPARE_DESIGN ?= $(LAYOUT_DIR)/6_final.odb
SPARE_USE ?=

.PHONY: spare-check spare-check-placed
spare-check: $(SPARE_DESIGN)
	mkdir -p $(LAYOUT_LOGS)
	CHECK_DESIGN=$(SPARE_DESIGN) SPARE_USE=$(SPARE_USE) $(LAYOUT_ENV) $(PNR) scripts/spare_check.tcl \
		>$(LAYOUT_LOGS)/spare_check.log 2>&1; status=$$?; \
		sed -n '/^group /,$$p' $(LAYOUT_LOGS)/spare_check.log | grep -v '^\['; \
		grep -q '^SPARE CHECK PASSED' $(LAYOUT_LOGS)/spare_check.log || { status=1; \
			grep -q '^group ' $(LAYOUT_LOGS)/spare_check.log || grep -E '^(FAIL|Error)' $(LAYOUT_LOGS)/spare_check.log; }; \
		exit $$status

spare-check-placed: $(LAYOUT_DIR)/3_3_place.odb
	$(MAKE) --no-print-directory spare-check SPARE_DESIGN=$(LAYOUT_DIR)/3_3_place.odb

# SPARE MAP
# The layout's macros, regions and cells, with each spare group drawn as a box
# in its own colour.
$(LAYOUT_DIR)/spares.png: $(LAYOUT_DIR)/6_final.def scripts/spare_map.py scripts/indexed_png.py
	python3 scripts/spare_map.py --def $< $(addprefix --lef ,$(GDS_LEFS)) --out $@

.PHONY: spare-map
spare-map: $(LAYOUT_DIR)/spares.png
