# OWN CHECKS IN FOUR STATES
# $(call four_state_run,TOP,FILE_LIST) compiles the sources in FILE_LIST and
# runs the testbench TOP once. Registers and memories start unknown, and a
# failed check ends the run with exit 1.
four_state_run = poppy sim -f $(2) --top $(1) --seed 1 --timescale 1ns/1ps \
	--threads $(THREADS) --build-threads $(THREADS) --cache $(CHECKS_DIR)/cache
