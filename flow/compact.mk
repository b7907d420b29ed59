# COMPACT DERIVATIVE
# The base netlist and constraints laid out again in a smaller outline. The
# settings that differ are in flow/compact.tcl, and a sub-make runs the same
# stages and checks in the derivative's own folders.
COMPACT_CONFIG := signoff/anatase_mod_compact.toml
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_DIR := $(BUILD)/compact
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
	CONFIG=$(COMPACT_CONFIG) CHECKS_DIR=$(COMPACT_DIR)/checks SIGNOFF_OUT=$(BUILD)/signoff/anatase_mod_compact \
	EARLY_OUT=$(BUILD)/signoff/compact_early

# Any layout target in the derivative's folder, such as compact-place or
# compact-global-route
compact-%: FORCE
	$(COMPACT_MAKE) $*

.PHONY: compact-layout compact-handoff
compact-layout:
	$(COMPACT_MAKE) gds clock-report

compact-handoff:
	$(COMPACT_MAKE) revision-handoff HANDOFF_REVISION=compact

handoff: compact-handoff
