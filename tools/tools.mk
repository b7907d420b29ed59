# THREADS
# Every tool runs on a fixed number of threads so that runs repeat exactly.
THREADS := 4

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# LIBERTY
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(patsubst %,$(KIT_LIB_DIR)/asap7sc7p5t_%, \
	INVBUF_$(1)_SS_nldm_220122.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz AO_$(1)_SS_nldm_211120.lib.gz \
	OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib)
MACRO_LIBS = $(patsubst %,$(KIT_LIB_DIR)/%.lib,$(MACROS))

# SYNTHESIS
SYNTH_VT ?= LVT RVT
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/anatase_mod.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_LOG := $(SYNTH_DIR)/synth.log

# A speed grade synthesizes in its own folder with MOD_PERIOD (ps) set, which
# the function-mode SDC reads.
SYNTH_STAMP := $(subst /,_,$(SYNTH_DIR))
SYNTH_VALUES = SKEW_TAPS=$(SKEW_TAPS) SYNTH_VT="$(SYNTH_VT)" THREADS=$(THREADS)
STAMP_FILES_$(SYNTH_STAMP) = $(DESIGN) $(RTL_FILES) constraints/func.sdc tools/synth.tcl
STAMP_VALUES_$(SYNTH_STAMP) = $(SYNTH_VALUES) $(if $(MOD_PERIOD),MOD_PERIOD=$(MOD_PERIOD))

$(SYNTH_NETLIST): $(STAMPS)/$(SYNTH_STAMP).sha
	rm -rf $(SYNTH_STAGES) $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)
	MOD_PERIOD=$(MOD_PERIOD) SYNTH_DESIGN=$(DESIGN) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SKEW_TAPS) "$(SYNTH_VT)" $(THREADS) >$(SYNTH_LOG) 2>&1 \
		|| { tail -n 40 $(SYNTH_LOG); exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-6]' $(SYNTH_LOG) || true

# ECO SYNTHESIS
# The same script runs in the patched copy, which holds its own design.json
# and constraints.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/anatase_mod.v
STAMP_FILES_eco_synth = $(addprefix $(ECO_SRC)/,design.json $(RTL_FILES)) constraints/func.sdc tools/synth.tcl
# The ECO copy is always synthesized at the base's period.
STAMP_VALUES_eco_synth = $(SYNTH_VALUES)

$(STAMPS)/eco_synth.sha: $(ECO_DESIGN)

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sha
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && MOD_PERIOD= gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_SYNTH_DIR) $(SKEW_TAPS) "$(SYNTH_VT)" $(THREADS) \
		>$(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-6]' $(ECO_SYNTH_DIR)/synth.log || true

# METAL SYNTHESIS
# The patched copy once more, mapped onto the spare masters alone, which are
# all RVT. The metal-only ECO takes its cones from this netlist.
METAL_DIR := $(BUILD)/metal
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/anatase_mod.v
METAL_SYNTH_VT := RVT
# The masters and the tie cells of $(SPARE_SETTINGS), each list on one line or several
spare_list = $(shell sed -n '/^set $(1) {/{:a;/}/!{N;ba;};s/^set $(1) {//;s/}.*//;p;}' $(SPARE_SETTINGS))
SPARE_MASTERS = $(strip $(call spare_list,spare_masters) $(call spare_list,spare_ties))
# A derivative with files of its own synthesizes its patched copy in its own
# folder, from the copy's description of the same name.
METAL_SYNTH_STAMP := $(subst /,_,$(METAL_SYNTH_DIR))
STAMP_FILES_$(METAL_SYNTH_STAMP) = $(addprefix $(ECO_SRC)/,$(DESIGN) $(RTL_FILES)) constraints/func.sdc tools/synth.tcl
STAMP_VALUES_$(METAL_SYNTH_STAMP) = SKEW_TAPS=$(SKEW_TAPS) SYNTH_VT="$(METAL_SYNTH_VT)" THREADS=$(THREADS) \
	SPARE_MASTERS="$(SPARE_MASTERS)"

$(STAMPS)/$(METAL_SYNTH_STAMP).sha: $(ECO_DESIGN)

# An empty list would give a synthesis over the whole library under the
# metal folder's name, so it stops here.
$(METAL_SYNTH_NETLIST): $(STAMPS)/$(METAL_SYNTH_STAMP).sha
	@test -n "$(SPARE_MASTERS)" || { echo "$(SPARE_SETTINGS) sets no spare_masters"; exit 1; }
	rm -rf $(METAL_SYNTH_DIR)
	mkdir -p $(METAL_SYNTH_DIR)
	cd $(ECO_SRC) && MOD_PERIOD= SYNTH_DESIGN=$(DESIGN) SYNTH_ONLY_MASTERS="$(SPARE_MASTERS)" gatesyn $(CURDIR)/tools/synth.tcl \
		$(CURDIR)/$(METAL_SYNTH_DIR) $(SKEW_TAPS) "$(METAL_SYNTH_VT)" $(THREADS) \
		>$(CURDIR)/$(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(CURDIR)/$(METAL_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-6]' $(METAL_SYNTH_DIR)/synth.log || true

# LAYOUT
# The layout stages in flow/layout.mk run their scripts as $(PNR) SCRIPT.
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
# laypnr's own options, which the layout scripts ask for by purpose
LAYOUT_HOOKS := tools/layout_hooks.tcl

# SIMULATOR
# Every test of the testbench, in four states
FOUR_STATE_DIR := $(BUILD)/poppy
POPPY = poppy sim -f sim/rtl.f $(BENCH_FILES) --top $(BENCH_TOP) --threads $(THREADS) \
	--build-threads $(THREADS) --cache $(FOUR_STATE_DIR)/cache

.PHONY: poppy
poppy: bench-taps $(addprefix poppy-,$(SIM_TESTS))
	@echo "poppy: $(words $(SIM_TESTS)) tests passed"

poppy-%: FORCE
	mkdir -p $(FOUR_STATE_DIR)
	$(POPPY) --seed 1 +test=$* >$(FOUR_STATE_DIR)/$*.log 2>&1 \
		|| { tail -n 20 $(FOUR_STATE_DIR)/$*.log; exit 1; }
	scripts/bench_passed $(FOUR_STATE_DIR)/$*.log

# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the real folder behind build/eq with its inputs one folder below.
# Layout may take any threshold flavour, so all three are read.
EQ_DIR := $(BUILD)/eq
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(call kit_libs,$(vt))) $(MACRO_LIBS)
EQ_LIB_LIST = $(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))

# $(call eq_run,FOLDER,RTL_FILES,NETLIST,STAGES)
define eq_run
	rm -rf $(1)
	mkdir -p $(1)/in
	@echo "gatesyn ref: $(1)/in/ref.v from the RTL at SKEW_TAPS $(SKEW_TAPS)"
	@gatesyn ref --top anatase_mod $(addprefix --lib ,$(EQ_LIBS)) -G SKEW_TAPS=$(SKEW_TAPS) \
		--remove-port scan_out --threads $(THREADS) -o $(1)/in/ref.v \
		--findings $(1)/in/ref.findings $(2) >$(1)/ref.log 2>&1 \
		|| { tail -n 20 $(1)/ref.log; exit 1; }
	@if grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(1)/in/ref.findings; then \
		echo "the RTL holds values that need golden_x: dont_care in the job"; exit 1; fi
	scripts/drop_port $(3) $(1)/in/net.v scan_out
	cp -r $(4) $(1)/in/stages
	@sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|; s|@THREADS@|$(THREADS)|" tools/eqcheck/anatase_mod.yaml \
		>$(1)/job.yaml
	cd $$(realpath $(1)) && { eqcheck --config job.yaml >run.log 2>&1; status=$$?; \
		grep -E 'Verdict|diagnosis' run.log; \
		echo "eqcheck exit $$status on $(3)"; exit $$status; }
endef

eq: $(SYNTH_NETLIST) FORCE
	$(call eq_run,$(EQ_DIR),$(RTL_FILES),$(EQ_NETLIST),$(SYNTH_STAGES))

# The ECO's netlist against the patched RTL: the routed one in make signoff,
# the synthesized one in CI
ECO_EQ_NETLIST ?= $(ECO_LAYOUT_DIR)/6_final.v

.PHONY: eco-eq
eco-eq: $(ECO_EQ_NETLIST) FORCE
	$(call eq_run,$(ECO_DIR)/eq,$(addprefix $(ECO_SRC)/,$(RTL_FILES)),$(ECO_EQ_NETLIST),$(ECO_SYNTH_DIR)/stages)
