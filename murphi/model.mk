# Protocol models, run by `make model` outside CI

BUILD ?= build
MODEL_SOURCES := $(sort $(wildcard murphi/*.m))
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

# Each model runs alone, with its own build folder, and fails on any error,
# crash or time-out, or when its summary line is missing
.PHONY: model
model:
	@test -n "$(MODEL_SOURCES)" || { echo "model: no murphi/*.m found"; exit 1; }
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@failed=0; \
	for source in $(MODEL_SOURCES); do \
	  name=$$(basename $$source .m); \
	  folder=$(BUILD)/murphi/$$name; \
	  mkdir -p $$folder; \
	  echo "model: $$name"; \
	  if ! rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	      --output $$folder/$$name.c $$source; then \
	    echo "model: $$name: rumur failed"; failed=1; continue; \
	  fi; \
	  if ! cc -std=gnu11 -O2 -mcx16 -o $$folder/$$name $$folder/$$name.c -lpthread; then \
	    echo "model: $$name: compile failed"; failed=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  (cd $$folder && timeout $(MODEL_TIME_LIMIT) ./$$name > run.log 2>&1); \
	  status=$$?; \
	  echo "model: $$name: $$(grep -E '[0-9]+ states, [0-9]+ rules fired' $$folder/run.log | tr -s ' \t' ' ') $$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$folder/run.log; then \
	    echo "model: $$name: FAIL (exit $$status), see $$folder/run.log"; failed=1; \
	  else \
	    echo "model: $$name: PASS"; \
	  fi; \
	done; \
	exit $$failed
