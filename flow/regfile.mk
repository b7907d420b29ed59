# REGISTER-FILE DERIVATIVE
REGFILE_DESIGN := design_regfile.json
REGFILE_CONFIG := signoff/anatase_mod_regfile.toml
REGFILE_SETTINGS := flow/spares.tcl flow/regfile_spares.tcl flow/regfile.tcl
REGFILE_DIR := $(BUILD)/regfile
REGFILE_LAYOUT_DIR := $(REGFILE_DIR)/layout
REGFILE_MAKE = $(MAKE) --no-print-directory DESIGN=$(REGFILE_DESIGN) SYNTH_DIR=$(REGFILE_DIR)/synth \
	LAYOUT_DIR=$(REGFILE_LAYOUT_DIR) LAYOUT_SETTINGS="$(REGFILE_SETTINGS)" LAYOUT_SDC_EXTRA=constraints/regfile.sdc \
	CONFIG=$(REGFILE_CONFIG) CHECKS_DIR=$(REGFILE_DIR)/checks EQ_DIR=$(REGFILE_DIR)/eq SIM_LIST=sim/regfile.f \
	SIGNOFF_OUT=$(BUILD)/signoff/anatase_mod_regfile EARLY_OUT=$(BUILD)/signoff/regfile_early \
	FLOORPLAN_REFERENCE=$(BASE_OUTLINE) METAL_DIR=$(REGFILE_DIR)/metal SPARE_SETTINGS="flow/spares.tcl flow/regfile_spares.tcl"

# Synthesis, layout stages, pictures, checks and views in the derivative's
# folder, as regfile-place or regfile-global-route
REGFILE_TARGETS := synth $(COMPACT_TARGETS) spare-check spare-check-placed spare-map metal-spare-count spare-shares
REGFILE_RULES := $(addprefix regfile-,$(REGFILE_TARGETS))

.PHONY: $(REGFILE_RULES) regfile-layout regfile-handoff
$(REGFILE_RULES): regfile-%:
	$(REGFILE_MAKE) $*

# The floorplan check compares the derivative's pins, bands, bank fence and
# buffer macro with the base's.
regfile-check-floorplan: $(BASE_OUTLINE)

regfile-layout:
	$(REGFILE_MAKE) gds clock-report

regfile-handoff:
	$(REGFILE_MAKE) revision-handoff HANDOFF_REVISION=regfile

handoff: regfile-handoff
