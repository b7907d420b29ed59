# REGISTER-FILE TESTBENCH
# The derivative's RTL through every run of the testbench, with coverage and
# mutants, as bench does for the base. Its shaper, with the window sum, and its
# memory wrapper are files of their own, so the base's runs do not reach them.
.PHONY: regfile-bench
regfile-bench: bench-taps
	$(call bench_run,$(REGFILE_CONFIG),$(BUILD)/signoff/regfile_bench)

# REGISTER-FILE PORT TEST
REGFILE_PORTS_DIR := $(BUILD)/regfile/ports
REGFILE_PORTS_TESTS := workload swap config
REGFILE_PORTS_CHECK := tests/cases/regfile_ports.sv
REGFILE_ONE_GATE_SHAPER := tests/cases/regfile_one_gate_shaper.sv
REGFILE_RTL_BINARY := $(REGFILE_PORTS_DIR)/rtl/obj/V$(BENCH_TOP)
REGFILE_ONE_GATE_BINARY := $(REGFILE_PORTS_DIR)/one_gate/obj/V$(BENCH_TOP)

.PHONY: regfile-ports regfile-ports-one-gate

REGFILE_RTL_INPUTS := sim/regfile.f $(shell cat sim/regfile.f) $(BENCH_FILES) $(REGFILE_PORTS_CHECK)
REGFILE_ONE_GATE_INPUTS := $(REGFILE_RTL_INPUTS) $(REGFILE_ONE_GATE_SHAPER)

$(REGFILE_PORTS_DIR)/rtl.sha: $(REGFILE_RTL_INPUTS) FORCE
	@scripts/stamp $@ -- $(REGFILE_RTL_INPUTS)

$(REGFILE_PORTS_DIR)/one_gate.sha: $(REGFILE_ONE_GATE_INPUTS) FORCE
	@scripts/stamp $@ -- $(REGFILE_ONE_GATE_INPUTS)

$(REGFILE_RTL_BINARY): REGFILE_SHAPER := rtl/regfile/mod_shaper.sv
$(REGFILE_RTL_BINARY): REGFILE_RUN_DIR := $(REGFILE_PORTS_DIR)/rtl
$(REGFILE_RTL_BINARY): $(REGFILE_PORTS_DIR)/rtl.sha
$(REGFILE_ONE_GATE_BINARY): REGFILE_SHAPER := $(REGFILE_ONE_GATE_SHAPER)
$(REGFILE_ONE_GATE_BINARY): REGFILE_RUN_DIR := $(REGFILE_PORTS_DIR)/one_gate
$(REGFILE_ONE_GATE_BINARY): $(REGFILE_PORTS_DIR)/one_gate.sha

# The file list is the derivative's own with the shaper replaced.
$(REGFILE_RTL_BINARY) $(REGFILE_ONE_GATE_BINARY):
	rm -rf $(@D)
	mkdir -p $(@D)
	sed 's|^rtl/regfile/mod_shaper\.sv$$|$(REGFILE_SHAPER)|' sim/regfile.f >$(REGFILE_RUN_DIR)/files.f
	grep -qx '$(REGFILE_SHAPER)' $(REGFILE_RUN_DIR)/files.f
	verilator --binary --timing -Wno-fatal -j $(THREADS) -Mdir $(@D) --top-module $(BENCH_TOP) \
		-f $(REGFILE_RUN_DIR)/files.f $(BENCH_FILES) $(REGFILE_PORTS_CHECK) >$(REGFILE_RUN_DIR)/build.log 2>&1 || \
		{ tail -n 30 $(REGFILE_RUN_DIR)/build.log; exit 1; }

# Every run must end with BENCH PASS and a PASS line from both shapers' checks.
regfile-ports: $(REGFILE_RTL_BINARY)
	@failed=0; \
	for test in $(REGFILE_PORTS_TESTS); do \
		log=$(REGFILE_PORTS_DIR)/rtl/$$test.log; \
		$< +test=$$test >$$log 2>&1; \
		status=$$?; \
		grep -e '^regfile ports' -e '^PASS regfile ports' -e '^FAIL' $$log | sed "s|^|$$test: |"; \
		if [ $$status -ne 0 ]; then echo "FAIL $$test: the simulation ended with status $$status"; failed=1; fi; \
		if ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then echo "FAIL $$test: no BENCH PASS"; failed=1; fi; \
		if [ $$(grep -c '^PASS regfile ports' $$log) -ne 2 ] || grep -q '^FAIL' $$log; then echo "FAIL $$test: port check"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "regfile-ports: FAIL"; exit 1; fi; \
	echo "regfile-ports: PASS in $(REGFILE_PORTS_TESTS)"

# The one-gate shaper passes only when the check fails it in every run. A run
# that crashes or stops early counts as a miss, not as a catch.
regfile-ports-one-gate: $(REGFILE_ONE_GATE_BINARY)
	@missed=0; \
	for test in $(REGFILE_PORTS_TESTS); do \
		log=$(REGFILE_PORTS_DIR)/one_gate/$$test.log; \
		$< +test=$$test >$$log 2>&1; \
		status=$$?; \
		grep -e '^regfile ports .*cycles' -e '^FAIL regfile ports' -e '^BENCH' $$log | sed "s|^|$$test: |"; \
		if [ $$status -ne 0 ] || [ $$(grep -c '^regfile ports .*cycles' $$log) -ne 2 ]; then \
			echo "FAIL $$test: the simulation did not run to its end (status $$status)"; missed=1; \
		elif ! grep -q '^FAIL regfile ports' $$log; then \
			echo "FAIL $$test: the port check passed the one-gate shaper"; missed=1; \
		fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "regfile-ports-one-gate: FAIL"; exit 1; fi; \
	echo "regfile-ports-one-gate: PASS, the port check failed the one-gate shaper in $(REGFILE_PORTS_TESTS)"
