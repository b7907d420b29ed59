# COMPACT DERIVATIVE
# The sub-make takes the synthesized netlist as given, so that two makes
# never synthesize at once.
COMPACT_CONFIG := signoff/anatase_mod_compact.toml
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_DIR := $(BUILD)/compact
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_MAKE = $(MAKE) --no-print-directory -o $(SYNTH_NETLIST) LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) \
	LAYOUT_SETTINGS=$(COMPACT_SETTINGS) CONFIG=$(COMPACT_CONFIG) CHECKS_DIR=$(COMPACT_DIR)/checks \
	EQ_DIR=$(COMPACT_DIR)/eq SIGNOFF_OUT=$(BUILD)/signoff/anatase_mod_compact EARLY_OUT=$(BUILD)/signoff/compact_early

# Layout stages, pictures, checks and views in the derivative's folder, as
# compact-place or compact-global-route
COMPACT_TARGETS := floorplan pdn global-place scan-chains place place-report picture cts global-route detail-route \
	final gds clock-report final-picture congestion-map region-usage check-floorplan early eq scan-shift xcheck \
	slvt-share sign-off-run views power-report
COMPACT_RULES := $(addprefix compact-,$(COMPACT_TARGETS))

.PHONY: $(COMPACT_RULES) compact-layout compact-handoff
$(COMPACT_RULES): compact-%: $(SYNTH_NETLIST)
	$(COMPACT_MAKE) $*

compact-layout: $(SYNTH_NETLIST)
	$(COMPACT_MAKE) gds clock-report

compact-handoff: $(SYNTH_NETLIST)
	$(COMPACT_MAKE) revision-handoff HANDOFF_REVISION=compact

handoff: compact-handoff
