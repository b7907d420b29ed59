# POWER ESTIMATE
# Power by class on the bench workload at SS, from the layout's own timer, at
# any stage: POWER_STAGE place, cts, global-route or final. The activity of the
# synthesized netlist's nets comes from simulating it over the workload's
# steady window at the configuration's period, once for each synthesis. The
# stated macro power is the configuration's limits file's.
POWER_STAGE ?= final
POWER_PERIOD_NS ?= $(if $(MOD_PERIOD),$(shell python3 -c 'print($(MOD_PERIOD) / 1000)'),0.8888)
POWER_ACTIVITY = $(SYNTH_DIR)/activity.tsv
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

$(POWER_ACTIVITY): $(SYNTH_NETLIST) $(CELL_MODELS) $(MODEL_FILES) $(BENCH_FILES) scripts/power_activity
	scripts/power_activity $(SYNTH_NETLIST) --cells $(CELL_MODELS) --models $(MODEL_FILES) \
		--testbench $(BENCH_FILES) --period $(POWER_PERIOD_NS) --work $(SYNTH_DIR)/activity \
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

# The ECO revision's activity comes from its own synthesis and testbench.
.PHONY: eco-power-report
eco-power-report: eco-route $(ECO_SYNTH_NETLIST) $(ECO_DESIGN)
	$(ECO_MAKE) -o $(ECO_SYNTH_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) BENCH_FILES=$(ECO_SRC)/tb/anatase_mod_tb.sv \
		CHECKS_DIR=$(ECO_DIR)/checks CONFIG=$(ECO_CONFIG) power-report
