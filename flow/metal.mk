# METAL-ONLY REVISION
METAL_CONFIG := signoff/anatase_mod_metal.toml
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
METAL_PATCH := $(METAL_DIR)/patch.tcl
METAL_STAMP := $(subst /,_,$(METAL_LAYOUT_DIR))
SPARE_SETTINGS ?= flow/spares.tcl

# $(call metal_patch,ROUTED NETLIST,PATCH)
define metal_patch
	mkdir -p $(dir $(2))
	python3 scripts/eco_patch.py --eco $(METAL_SYNTH_NETLIST) --routed $(1) \
		$(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--hold scan_en=0 --quiet 'scan_.*' --quiet mod_clk --quiet bus_clk --scan-output scan_out --spare 'spare_.*' \
		--out $(2) >$(2:.tcl=.log) || { cat $(2:.tcl=.log); exit 1; }
	python3 scripts/spare_count --patch $(2) $(addprefix --settings ,$(SPARE_SETTINGS))
endef

STAMP_FILES_metal_patch = $(METAL_SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.v scripts/eco_patch.py scripts/spare_count $(SPARE_SETTINGS)
STAMP_FILES_$(METAL_STAMP)_metal = $(METAL_PATCH) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_SDC) $(ROUTE_COMMON) flow/metal.tcl

# The base folder's rules make the metal database, which a sub-make in the
# metal folder takes as given.
ifneq ($(LAYOUT_DIR),$(METAL_LAYOUT_DIR))
$(STAMPS)/metal_patch.sha: $(METAL_SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.v
$(STAMPS)/$(METAL_STAMP)_metal.sha: $(METAL_PATCH) $(LAYOUT_DIR)/6_final.odb

$(METAL_PATCH): $(STAMPS)/metal_patch.sha
	$(call metal_patch,$(LAYOUT_DIR)/6_final.v,$@)

$(METAL_LAYOUT_DIR)/5_2_route.odb: $(STAMPS)/$(METAL_STAMP)_metal.sha
	mkdir -p $(METAL_LAYOUT_DIR)/logs
	start=$$(date +%s); ECO_BASE=$(LAYOUT_DIR)/6_final.odb ECO_PATCH=$(METAL_PATCH) LAYOUT_SDC=$(LAYOUT_SDC) \
		LAYOUT_SETTINGS=$(SPARE_SETTINGS) LAYOUT_RESULTS=$(METAL_LAYOUT_DIR) $(PNR) flow/metal.tcl \
		>$(METAL_LAYOUT_DIR)/logs/6_metal.log 2>&1 || { tail -n 30 $(METAL_LAYOUT_DIR)/logs/6_metal.log; exit 1; }; \
		echo "6_metal: $$(( $$(date +%s) - start )) s" | tee -a $(METAL_LAYOUT_DIR)/logs/6_metal.log
endif

# The cone count on the placed base, which CI has without routing
.PHONY: metal-spare-count
metal-spare-count: $(METAL_SYNTH_NETLIST) $(PLACED_NETLIST)
	$(call metal_patch,$(PLACED_NETLIST),$(METAL_DIR)/placed/patch.tcl)

# Each spare group's share of the cone: the cells whose aims, taken as the
# metal stage takes them on the placed layout, lie nearest to the group
.PHONY: spare-shares
spare-shares: metal-spare-count $(LAYOUT_DIR)/3_3_place.odb scripts/spare_shares.tcl
	CHECK_DESIGN=$(LAYOUT_DIR)/3_3_place.odb SHARE_PATCH=$(METAL_DIR)/placed/patch.tcl $(LAYOUT_ENV) $(PNR) \
		scripts/spare_shares.tcl >$(LAYOUT_LOGS)/spare_shares.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/spare_shares.log; exit 1; }
	grep -E '^(cone|share)' $(LAYOUT_LOGS)/spare_shares.log

METAL_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(METAL_LAYOUT_DIR) -o $(METAL_LAYOUT_DIR)/5_2_route.odb
METAL_CHECKS = $(METAL_MAKE) CHECKS_DIR=$(METAL_DIR)/checks SIM_LIST=$(ECO_SIM_LIST) LAYOUT_NETLIST=$(ECO_SYNTH_NETLIST) \
	XCHECK_TESTBENCH=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv \
	FLOORPLAN_DESIGN=$(METAL_LAYOUT_DIR)/6_final.odb CHECK_NETLIST=$(METAL_LAYOUT_DIR)/6_final.v \
	CHECK_DEF=$(METAL_LAYOUT_DIR)/6_final.def

.PHONY: metal-patch metal-route metal-gds metal-layout metal-sign-off-run metal-handoff
metal-patch: $(METAL_PATCH)
metal-route: $(METAL_LAYOUT_DIR)/5_2_route.odb
metal-gds: metal-route
	$(METAL_MAKE) gds
metal-layout: metal-route
	$(METAL_MAKE) gds clock-report

metal-sign-off-run: metal-gds $(ECO_SYNTH_NETLIST) $(ECO_DESIGN)
	signoff run $(METAL_CONFIG) --out $(BUILD)/signoff/anatase_mod_metal -j $(THREADS) $(SIGNOFF_FLAGS)

METAL_CHECK_TARGETS := check-floorplan clock-report scan-shift xcheck slvt-share final-picture
.PHONY: $(addprefix metal-,$(METAL_CHECK_TARGETS)) metal-spare-check
$(addprefix metal-,$(METAL_CHECK_TARGETS)): metal-gds
	$(METAL_CHECKS) $(patsubst metal-%,%,$@)

metal-spare-check: metal-route
	$(METAL_MAKE) spare-check SPARE_USE=allowed

metal-handoff: metal-route
	$(METAL_MAKE) revision-handoff HANDOFF_REVISION=metal

handoff: metal-handoff

# The routed netlist against the same patched RTL as the ECO revision. The
# new registers keep their spares' instance names, under which the checker
# finds no partner for them, so a copy of the netlist takes the register
# names from the metal stage's list of the spares it used.
METAL_EQ_NETLIST := $(METAL_DIR)/eq_netlist.v

$(METAL_EQ_NETLIST): $(METAL_LAYOUT_DIR)/6_final.v $(METAL_LAYOUT_DIR)/5_2_route.odb scripts/rename_instances
	python3 scripts/rename_instances $< --map $(METAL_LAYOUT_DIR)/reports/metal_spares.txt >$@.part
	mv $@.part $@

.PHONY: metal-eq
metal-eq: $(METAL_EQ_NETLIST) FORCE
	$(call eq_run,$(METAL_DIR)/eq,$(addprefix $(ECO_SRC)/,$(RTL_FILES)),$(METAL_EQ_NETLIST),$(ECO_SYNTH_DIR)/stages)

# Each net whose wiring differs from the base's, with its length before and
# after, and the metal and via layers that change, since each is a mask
.PHONY: metal-changes
metal-changes: $(METAL_LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.def scripts/metal_changes.py
	python3 scripts/metal_changes.py --base $(LAYOUT_DIR)/6_final.def --revision $(METAL_LAYOUT_DIR)/6_final.def \
		>$(METAL_LAYOUT_DIR)/reports/metal_changes.txt
	tail -n 3 $(METAL_LAYOUT_DIR)/reports/metal_changes.txt
