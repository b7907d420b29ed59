# ECO
# The ECO stage writes its routed database under the routing stage's name, so
# that the final stage, the GDS and the checks serve the ECO folder as they
# serve the base.
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(call kit_libs,$(vt)))
ECO_STAMP := $(subst /,_,$(ECO_LAYOUT_DIR))

STAMP_FILES_eco_patch = $(ECO_SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.v scripts/eco_patch.py
STAMP_FILES_$(ECO_STAMP)_eco = $(ECO_PATCH) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_SDC) $(ROUTE_COMMON) flow/eco.tcl

# The base folder's rules make the ECO database. A sub-make in the ECO
# folder takes it as given and leaves these out.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(STAMPS)/eco_patch.sha: $(ECO_SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.v
$(STAMPS)/$(ECO_STAMP)_eco.sha: $(ECO_PATCH) $(LAYOUT_DIR)/6_final.odb

$(ECO_PATCH): $(STAMPS)/eco_patch.sha
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --eco $(ECO_SYNTH_NETLIST) --routed $(LAYOUT_DIR)/6_final.v \
		$(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--hold scan_en=0 --quiet 'scan_.*' --quiet mod_clk --quiet bus_clk --scan-output scan_out --spare 'spare_.*' \
		--out $@ | tee $(ECO_DIR)/patch.log

$(ECO_LAYOUT_DIR)/5_2_route.odb: $(STAMPS)/$(ECO_STAMP)_eco.sha
	mkdir -p $(ECO_LAYOUT_DIR)/logs
	start=$$(date +%s); ECO_BASE=$(LAYOUT_DIR)/6_final.odb ECO_PATCH=$(ECO_PATCH) LAYOUT_SDC=$(LAYOUT_SDC) \
		LAYOUT_RESULTS=$(ECO_LAYOUT_DIR) $(PNR) flow/eco.tcl >$(ECO_LAYOUT_DIR)/logs/6_eco.log 2>&1 \
		|| { tail -n 30 $(ECO_LAYOUT_DIR)/logs/6_eco.log; exit 1; }; \
		echo "6_eco: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LAYOUT_DIR)/logs/6_eco.log
endif

# The folder's own stages from the routed database on, with the ECO stage's
# database taken as given
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) -o $(ECO_LAYOUT_DIR)/5_2_route.odb

.PHONY: eco-patch eco-route eco-layout
eco-patch: $(ECO_PATCH)
eco-route: $(ECO_LAYOUT_DIR)/5_2_route.odb
eco-layout: eco-route
	$(ECO_MAKE) gds clock-report

# ECO HAND-OFF
# The ECO folder's views go to their own hand-off folder next to the base's.
.PHONY: eco-handoff
eco-handoff: eco-route
	$(ECO_MAKE) revision-handoff HANDOFF_REVISION=eco

handoff: eco-handoff
