# POWER ESTIMATE
# Power by class on the bench workload at SS, from the layout's own timer, at
# any stage: POWER_STAGE place, cts, global-route or final. The activity of the
# synthesized netlist's nets comes from simulating it over the workload's
# steady window at the configuration's period, once for each synthesis. The
# stated macro power is the configuration's limits file's.
POWER_STAGE ?= final
POWER_PERIOD_NS ?= $(if $(MOD_PERIOD),$(shell python3 -c 'print($(MOD_PERIOD) / 1000)'),0.8888)
# A layout whose net names are not its synthesis's (the ECO revision, a patch
# on the base's routed netlist) names its own netlist and table.
POWER_NETLIST ?= $(SYNTH_NETLIST)
POWER_ACTIVITY ?= $(SYNTH_DIR)/activity.tsv
POWER_LIMITS = $(shell sed -n 's/^include *= *"\(.*\)"/\1/p' $(CONFIG))
power_db_place := 3_3_place.odb
power_db_cts := 4_cts.odb
power_db_global-route := 5_1_grt.odb
power_db_final := 6_final.odb
power_parasitics_place := placement
power_parasitics_cts := placement
power_parasitics_global-route := global_routing
power_parasitics_final = $(LAYOUT_DIR)/6_final.spef
POWER_REPORT = $(LAYOUT_DIR)/reports/power_$(POWER_STAGE).rpt

# The table hangs on a stamp of its inputs' contents. The cell models are
# written from the kit's Liberty in each configuration's own checks folder, so
# the stamp takes their sources, and a derivative that shares the netlist and
# the period shares the table.
POWER_STAMP = activity_$(subst /,_,$(POWER_ACTIVITY))
STAMP_FILES_$(POWER_STAMP) = $(POWER_NETLIST) $(CELL_LIBERTY) $(GATE_MODEL) scripts/checks.mk $(MODEL_FILES) \
	$(BENCH_FILES) scripts/power_activity
STAMP_VALUES_$(POWER_STAMP) = POWER_PERIOD_NS=$(POWER_PERIOD_NS)

$(POWER_ACTIVITY): $(STAMPS)/$(POWER_STAMP).sha | $(CELL_MODELS)
	scripts/power_activity $(POWER_NETLIST) --cells $(CELL_MODELS) --models $(MODEL_FILES) \
		--testbench $(BENCH_FILES) --period $(POWER_PERIOD_NS) --work $(basename $@) \
		--threads $(THREADS) --out $@

.PHONY: power-report
power-report: $(POWER_ACTIVITY) $(LAYOUT_DIR)/$(power_db_$(POWER_STAGE)) scripts/power_report.tcl
	$(if $(power_db_$(POWER_STAGE)),,$(error POWER_STAGE is place, cts, global-route or final))
	mkdir -p $(LAYOUT_LOGS) $(LAYOUT_DIR)/reports
	POWER_DB=$(LAYOUT_DIR)/$(power_db_$(POWER_STAGE)) POWER_PARASITICS=$(power_parasitics_$(POWER_STAGE)) \
		POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_LIMITS=$(POWER_LIMITS) POWER_REPORT=$(POWER_REPORT) \
		$(LAYOUT_ENV) $(PNR) scripts/power_report.tcl >$(LAYOUT_LOGS)/power_$(POWER_STAGE).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_LOGS)/power_$(POWER_STAGE).log; exit 1; }
	@cat $(POWER_REPORT)

# The ECO revision is the base's routed netlist with a patch, whose anonymous
# net names are not those of the patched RTL's synthesis: its activity comes
# from its own routed netlist in its own testbench.
.PHONY: eco-power-report
eco-power-report: eco-route $(ECO_DESIGN)
	$(ECO_MAKE) POWER_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v POWER_ACTIVITY=$(ECO_LAYOUT_DIR)/activity.tsv \
		BENCH_FILES=$(ECO_SRC)/tb/anatase_mod_tb.sv CHECKS_DIR=$(ECO_DIR)/checks CONFIG=$(ECO_CONFIG) power-report
