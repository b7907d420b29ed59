# SPEED GRADE
# The period reaches synthesis, every layout stage and the clock check as
# MOD_PERIOD, which the function-mode SDC reads.
FAST_PERIOD_PS := 800
FAST_CONFIG := signoff/anatase_mod_fast.toml
FAST_SETTINGS := flow/fast.tcl
FAST_DIR := $(BUILD)/fast
FAST_LAYOUT_DIR := $(FAST_DIR)/layout
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(FAST_DIR)/synth MOD_PERIOD=$(FAST_PERIOD_PS) \
	LAYOUT_DIR=$(FAST_LAYOUT_DIR) LAYOUT_SETTINGS=$(FAST_SETTINGS) CONFIG=$(FAST_CONFIG) \
	CHECKS_DIR=$(FAST_DIR)/checks EQ_DIR=$(FAST_DIR)/eq SIGNOFF_OUT=$(BUILD)/signoff/anatase_mod_fast \
	EARLY_OUT=$(BUILD)/signoff/fast_early FLOORPLAN_REFERENCE=$(BASE_OUTLINE) \
	LAYOUT_ACTIVITY=$(FAST_DIR)/synth/activity.tsv

# The sign-off command's bench runs at the design description's period.
$(FAST_DESIGN): design.json scripts/grade_design
	mkdir -p $(FAST_DIR)
	scripts/grade_design design.json mod_clk $(shell python3 -c 'print($(FAST_PERIOD_PS) / 1000)') >$@.part
	mv $@.part $@

# Synthesis, layout stages, pictures, checks and views in the grade's folder,
# as fast-synth or fast-global-route
FAST_TARGETS := synth $(COMPACT_TARGETS)
FAST_RULES := $(addprefix fast-,$(FAST_TARGETS))

.PHONY: $(FAST_RULES) fast-layout fast-handoff
$(FAST_RULES): fast-%: $(FAST_DESIGN)
	$(FAST_MAKE) $*

# The floorplan check compares the grade's outline with the base's.
fast-check-floorplan: $(BASE_OUTLINE)

fast-layout: $(FAST_DESIGN)
	$(FAST_MAKE) gds clock-report

fast-handoff: $(FAST_DESIGN)
	$(FAST_MAKE) revision-handoff HANDOFF_REVISION=fast

handoff: fast-handoff
