# Four-state runs of the testbench in Poppy, from the same file lists as tb/bench.mk

SIM_DIR := $(BUILD)/sim
SIM_THREADS := 2
SIM_RUNS ?= $(BENCH_RUNS)
SIM_SEED ?= 1

.PHONY: sim

sim: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES)
	@test -n "$(BENCH_CELLS)" || { echo "standard-cell models not found under FLOW_HOME"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@failed=""; \
	for t in $(SIM_RUNS); do \
	  poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
	    --timescale 1ns/1ps --top sra_tb --seed $(SIM_SEED) \
	    $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES) +test=$$t +seed=$(SIM_SEED) \
	    > $(SIM_DIR)/$$t.log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -eq 0 ] && $(call bench_verdict,$(SIM_DIR)/$$t.log); then \
	    echo "$$t pass"; \
	  else \
	    echo "$$t FAIL (exit $$rc)"; failed="$$failed $$t"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }
