SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
STAMPS := $(BUILD)/stamps
CONFIG := signoff/anatase_mod.toml

empty :=
space := $(empty) $(empty)
comma := ,

# DESIGN
# A derivative with files of its own names its design description in DESIGN.
DESIGN ?= design.json
design_key = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN)"))$(1); print(*(v if isinstance(v, list) else [v]))')
RTL_FILES := $(call design_key,["files"])
MACROS := $(call design_key,["macros"])
BENCH_TOP := $(call design_key,["bench"]["top"])
BENCH_FILES ?= $(call design_key,["bench"]["files"])
RTL_DEFAULT_TAPS := $(shell sed -n 's/^ *parameter int SKEW_TAPS = \([0-9]*\).*/\1/p' rtl/anatase_mod.sv)
SKEW_TAPS ?= $(RTL_DEFAULT_TAPS)
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN) lists no RTL files)
endif
ifeq ($(strip $(SKEW_TAPS)),)
$(error no SKEW_TAPS default found in rtl/anatase_mod.sv)
endif

# ECO revision sources, patched into a copy of the frozen ones
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SIM_LIST := $(ECO_DIR)/rtl.f
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

# Bench runs, one for each test of the testbench
SIM_TESTS ?= $(shell sed -n 's/^ *"\([a-z_]*\)": test_[a-z_]*();.*/\1/p' $(BENCH_FILES))

.PHONY: all tools synth count-cells bench-taps sim bench cases model-test signoff sign-off-run floorplan place eq early check-floorplan picture ci clean FORCE
all: synth

# CONTENT STAMPS
# A stage depends on a stamp that holds a hash of its inputs' contents, so a
# new checkout with new dates redoes nothing that did not change. A stage
# NAME lists its inputs in STAMP_FILES_NAME and settings in STAMP_VALUES_NAME.
# The inputs are prerequisites of the stamp too, so that under make -j an
# input made by an earlier stage is hashed only once it is complete.
.SECONDEXPANSION:
$(STAMPS)/%.sha: $$(STAMP_FILES_$$*) FORCE
	@scripts/stamp $@ $(STAMP_VALUES_$*) -- $(STAMP_FILES_$*)

FORCE:

# OpenROAD draws the pictures and runs the clock check
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

include tools/tools.mk
include flow/layout.mk
include flow/eco.mk
include flow/metal.mk
include flow/compact.mk
include flow/fast.mk
include flow/regfile.mk
include tests/regfile.mk
include tools/checks_tools.mk
include scripts/checks.mk
include scripts/power.mk

# SYNTHESIS
synth: $(SYNTH_NETLIST)
	tools/netlist_figures $(SYNTH_NETLIST) --log $(SYNTH_LOG) --json $(SYNTH_DIR)/figures.json

count-cells: synth
	scripts/count_cells runs/synth_cells.csv $(SKEW_TAPS) $(SYNTH_DIR)/figures.json

# SIMULATION
# The testbench keeps its own copy of SKEW_TAPS, so it runs only at the RTL default.
SIM_DIR ?= $(BUILD)/sim
SIM_LIST ?= sim/rtl.f
SIM_STAMP := $(subst /,_,$(SIM_DIR))
SIM_BINARY := $(SIM_DIR)/obj/V$(BENCH_TOP)
STAMP_FILES_$(SIM_STAMP) = $(SIM_LIST) $(shell cat $(SIM_LIST)) $(BENCH_FILES)

bench-taps: FORCE
	@test "$(SKEW_TAPS)" = "$(RTL_DEFAULT_TAPS)" || \
		{ echo "the testbench is built for SKEW_TAPS $(RTL_DEFAULT_TAPS), not $(SKEW_TAPS)"; exit 1; }

$(SIM_BINARY): $(STAMPS)/$(SIM_STAMP).sha
	rm -rf $(SIM_DIR)/obj
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) -Mdir $(SIM_DIR)/obj --top-module $(BENCH_TOP) \
		-f $(SIM_LIST) $(BENCH_FILES) >$(SIM_DIR)/build.log 2>&1 || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

sim-%: $(SIM_BINARY) bench-taps FORCE
	$(SIM_BINARY) +test=$* >$(SIM_DIR)/$*.log 2>&1 || { tail -n 20 $(SIM_DIR)/$*.log; exit 1; }
	scripts/bench_passed $(SIM_DIR)/$*.log

sim: $(addprefix sim-,$(SIM_TESTS))
	@echo "sim: $(words $(SIM_TESTS)) tests passed"

# The testbench as sign-off runs it, with coverage and mutants, for one
# configuration into one folder: $(call bench_run,CONFIG,OUT). The base, the
# ECO copy and the register-file derivative run the same steps.
bench_run = signoff run $(1) --only lock,design,bench,coverage,mutants --out $(2) -j $(THREADS)

bench: bench-taps
	$(call bench_run,$(CONFIG),$(BUILD)/signoff/bench)

# ECO REVISION
# The ECO's RTL and testbench changes are patches in eco/, applied to a copy
# under build/eco/src, so that the frozen sources still build the base.
# build/eco/design.json names the copy's files from the project's root.
STAMP_FILES_eco_src = $(ECO_PATCHES) design.json design_regfile.json $(wildcard rtl/*.sv rtl/regfile/*.sv) $(BENCH_FILES) \
	sim/rtl.f constraints/func.sdc \
	tests/xcheck/xcheck_tb.sv scripts/eco_design

$(ECO_DESIGN) $(ECO_SIM_LIST) &: $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints design.json design_regfile.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests
	cp -r tests/xcheck $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) <$$patch || exit 1; done
	scripts/eco_design design.json $(ECO_SRC) >$(ECO_DESIGN)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' sim/rtl.f >$(ECO_SIM_LIST)

.PHONY: eco-src eco-sim
eco-src: $(ECO_DESIGN) $(ECO_SIM_LIST)

# Every test of the ECO's testbench in the two-state simulator
ECO_SIM_MAKE = $(MAKE) --no-print-directory SIM_DIR=$(ECO_DIR)/sim SIM_LIST=$(ECO_SIM_LIST) \
	BENCH_FILES=$(ECO_SRC)/tb/anatase_mod_tb.sv

eco-sim: eco-src
	$(ECO_SIM_MAKE) sim

eco-sim-%: eco-src FORCE
	$(ECO_SIM_MAKE) sim-$*

# REFERENCE MODEL
# The tables and the stream cases in tests/cases are generated and committed.
# model-test checks that the committed files equal a fresh generation. The
# register-file port test in tests/cases is no generated case.
MODEL_DIR := $(BUILD)/model

cases:
	python3 model/rrc_tables.py --out tests/cases
	python3 model/anatase_model.py --out tests/cases --skew-taps $(SKEW_TAPS)

model-test:
	python3 model/test_model.py
	rm -rf $(MODEL_DIR)/cases
	python3 model/rrc_tables.py --out $(MODEL_DIR)/cases
	python3 model/anatase_model.py --out $(MODEL_DIR)/cases --skew-taps $(SKEW_TAPS)
	diff -r -x 'regfile_*' tests/cases $(MODEL_DIR)/cases

# LAYOUT CHECKS
# The layout stages come from flow/layout.mk, which names its last netlist.
EQ_NETLIST = $(PLACED_NETLIST)
eq: $(EQ_NETLIST)

EARLY_OUT ?= $(BUILD)/signoff/early

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT) -j $(THREADS)

picture: $(LAYOUT_DIR)/place.png
	@echo "picture: $(LAYOUT_DIR)/place.png"

# SIGN-OFF
# The whole sign-off run on the final layout, then the checks of our own that
# cover what it does not measure. Every step runs, and any failure fails.
SIGNOFF_OUT ?= $(BUILD)/signoff/anatase_mod
FINAL_NETLIST = $(LAYOUT_DIR)/6_final.v
FINAL_DEF = $(LAYOUT_DIR)/6_final.def
SIGNOFF_STEPS := sign-off-run check-floorplan clock-report scan-shift xcheck slvt-share

sign-off-run: $(FINAL_VIEWS) $(LAYOUT_DIR)/6_final.gds $(SYNTH_NETLIST)
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

# The ECO revision is signed off on its own configuration, from the base's
# routed database, with the same checks of our own run in its folders.
ECO_CONFIG := signoff/anatase_mod_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/anatase_mod_eco
ECO_SIGNOFF_STEPS := eco-sign-off-run eco-eq $(addprefix eco-,check-floorplan clock-report scan-shift xcheck slvt-share)
ECO_CHECKS = $(ECO_MAKE) CHECKS_DIR=$(ECO_DIR)/checks SIM_LIST=$(ECO_SIM_LIST) LAYOUT_NETLIST=$(ECO_SYNTH_NETLIST) \
	XCHECK_TESTBENCH=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv \
	FLOORPLAN_DESIGN=$(ECO_LAYOUT_DIR)/6_final.odb CHECK_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v \
	CHECK_DEF=$(ECO_LAYOUT_DIR)/6_final.def

.PHONY: eco-gds eco-sign-off-run eco-bench
eco-gds: eco-route
	$(ECO_MAKE) gds

eco-sign-off-run: eco-gds $(ECO_SYNTH_NETLIST) $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

eco-check-floorplan eco-clock-report eco-scan-shift eco-xcheck eco-slvt-share: eco-gds
	$(ECO_CHECKS) $(patsubst eco-%,%,$@)

eco-bench: $(ECO_DESIGN)
	$(call bench_run,$(ECO_CONFIG),$(BUILD)/signoff/eco_bench)

# Every layout's steps run in turn, each on the routed netlist and DEF of its
# own layout, and every step runs whatever failed before it.
# The metal revision is signed off on its own configuration too, with the
# spare check listing the spares that it uses.
METAL_SIGNOFF_STEPS := metal-sign-off-run metal-eq $(addprefix metal-,check-floorplan clock-report scan-shift xcheck \
	slvt-share spare-check)

SIGNOFF_LAYOUTS := base eco metal compact fast regfile
LAYOUT_STEPS_base := $(SIGNOFF_STEPS) spare-check
LAYOUT_STEPS_eco := $(ECO_SIGNOFF_STEPS)
LAYOUT_STEPS_metal := $(METAL_SIGNOFF_STEPS)
LAYOUT_STEPS_compact := $(addprefix compact-,$(SIGNOFF_STEPS))
LAYOUT_STEPS_fast := $(addprefix fast-,$(SIGNOFF_STEPS))
LAYOUT_STEPS_regfile := $(addprefix regfile-,$(SIGNOFF_STEPS) spare-check)
ALL_SIGNOFF_STEPS := $(foreach layout,$(SIGNOFF_LAYOUTS),$(LAYOUT_STEPS_$(layout)))

signoff: gds eco-gds metal-gds compact-gds fast-gds regfile-gds
	@failed=""; for step in $(ALL_SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step CHECK_STAGE=final || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(words $(ALL_SIGNOFF_STEPS)) steps passed"

# TOOLS
OPEN_TOOLS := signoff openroad verilator yosys

tools:
	@for command in $(TOOL_COMMANDS) $(OPEN_TOOLS); do \
		command -v $$command >/dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# CI
# The steps run in order and the first failure stops the run.
CI_STEPS := tools model-test bench place eq early check-floorplan spare-check-placed eco-bench eco-eq-synth \
	metal-spare-count compact-place compact-eq compact-early compact-check-floorplan fast-place fast-eq fast-early fast-check-floorplan \
	regfile-bench regfile-ports regfile-ports-one-gate regfile-place regfile-eq regfile-early regfile-check-floorplan

ci:
	@for step in $(CI_STEPS); do \
		start=$$SECONDS; \
		$(MAKE) --no-print-directory $$step || exit 1; \
		echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

.PHONY: eco-eq-synth
eco-eq-synth:
	$(MAKE) --no-print-directory eco-eq ECO_EQ_NETLIST=$(ECO_SYNTH_NETLIST)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQ_DIR) $(SIM_DIR) $(FOUR_STATE_DIR) $(CHECKS_DIR) $(ECO_DIR) $(COMPACT_DIR) $(FAST_DIR) \
		$(REGFILE_DIR) $(BUILD)/signoff $(STAMPS)
