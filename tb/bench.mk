# Testbench runs in Verilator, and the SRAM wrapper test

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS := 4
BENCH_RUNS := workload idle lrst_traffic erst_traffic erst_full_tracker rrst_traffic \
	halted_retry upstream_errors retry_mid_upstream np_head_blocked lrst_from_idle \
	drops_and_warnings
BENCH_SEED ?= 1

# RTL in the order of the design description, leaving out files not yet written
BENCH_RTL ?= $(wildcard $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
BENCH_MACROS := $(wildcard tb/macros/*.v)
BENCH_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
BENCH_FILES := model/sra_tlp_pkg.sv model/sra_ref_pkg.sv tb/host_model.sv tb/emu_model.sv \
	tb/ring_master.sv tb/port_checks.sv tb/sra_tb.sv
BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_THREADS)

# A run passes when its last line of its own is BENCH PASS and nothing failed on the way
define bench_verdict
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
  ! grep -qE 'BENCH FAIL|^ERROR|%Error|Assertion failed' $(1)
endef

.PHONY: test bench-build bench-runs sram-wrapper-test

test: sram-wrapper-test bench-runs bench-misses

$(BENCH_DIR)/obj/sra_tb: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES)
	@test -n "$(BENCH_CELLS)" || { echo "standard-cell models not found under FLOW_HOME"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module sra_tb -Mdir $(BENCH_DIR)/obj -o sra_tb \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/sra_tb

bench-runs: $(BENCH_DIR)/obj/sra_tb
	@failed=""; \
	for t in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/sra_tb +test=$$t +seed=$(BENCH_SEED) > $(BENCH_DIR)/$$t.log 2>&1; \
	  secs=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if $(call bench_verdict,$(BENCH_DIR)/$$t.log); then \
	    printf '%-20s pass  %5.1f s\n' $$t $$secs; \
	  else \
	    printf '%-20s FAIL  %5.1f s  %s\n' $$t $$secs "$$(grep -m1 -E 'ERROR|FAIL|%Error' $(BENCH_DIR)/$$t.log)"; \
	    failed="$$failed $$t"; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log || true; \
	test -z "$$failed" || { echo "failing runs:$$failed"; exit 1; }

# The twelve runs over a list of seeds, outside CI: make bench-seeds SEEDS="1 2 3"
SEEDS ?=

.PHONY: bench-seeds
bench-seeds: $(BENCH_DIR)/obj/sra_tb
	@test -n "$(strip $(SEEDS))" || { echo "bench-seeds: no seeds given (SEEDS=\"1 2 ...\")"; exit 1; }
	@for s in $(SEEDS); do \
	  case $$s in *[!0-9]*) echo "bench-seeds: seed '$$s' is not a number"; exit 1;; esac; \
	done
	@mkdir -p $(BENCH_DIR)/seeds; failed=""; runs=0; \
	for s in $(SEEDS); do \
	  for t in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/seeds/$$t.$$s.log; runs=$$((runs + 1)); \
	    $(BENCH_DIR)/obj/sra_tb +test=$$t +seed=$$s > $$log 2>&1; \
	    if ! { $(call bench_verdict,$$log); }; then \
	      printf '%-20s seed %-4s FAIL  %s\n' $$t $$s "$$(grep -m1 -E 'ERROR|FAIL|%Error|Assertion' $$log)"; \
	      failed="$$failed $$t/$$s"; \
	    fi; \
	  done; \
	done; \
	echo "bench-seeds: $$runs runs, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

sram-wrapper-test:
	@mkdir -p $(BENCH_DIR)/sram
	verilator $(BENCH_FLAGS) --top-module sram_wrapper_tb -Mdir $(BENCH_DIR)/sram -o sram_wrapper_tb \
	  tests/unit/sram_wrapper_tb.sv rtl/sram_256x128.sv rtl/sram_64x256.sv $(BENCH_MACROS) \
	  > $(BENCH_DIR)/sram/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/sram/build.log; exit 1; }
	$(BENCH_DIR)/sram/sram_wrapper_tb > $(BENCH_DIR)/sram/run.log 2>&1; \
	  cat $(BENCH_DIR)/sram/run.log; $(call bench_verdict,$(BENCH_DIR)/sram/run.log)

# Listed misses: runs that show known RTL faults and stand in signoff/pending.
# Each must still fail; one that passes means its pending row must go.
BENCH_MISSES :=

.PHONY: bench-misses
bench-misses: $(BENCH_DIR)/obj/sra_tb
	@stale=""; \
	for t in $(BENCH_MISSES); do \
	  $(BENCH_DIR)/obj/sra_tb +test=$$t +seed=$(BENCH_SEED) > $(BENCH_DIR)/$$t.log 2>&1; \
	  if $(call bench_verdict,$(BENCH_DIR)/$$t.log); then \
	    printf '%-20s passes: remove its row from signoff/pending\n' $$t; stale="$$stale $$t"; \
	  else \
	    printf '%-20s listed miss: %s\n' $$t "$$(grep -m1 -E 'ERROR|FAIL|%Error|Assertion' $(BENCH_DIR)/$$t.log)"; \
	  fi; \
	done; \
	test -z "$$stale"
