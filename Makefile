# Goral-SRA build

BUILD ?= build
THREADS ?= 8

.PHONY: all ci clean
# The routed layout with its GDS, and the hand-off views beside it (LEF,
# Liberty, SPEF and netlist)
all: views

include tools/tools.mk
include tools/testsim.mk
include tests/testmode/testmode.mk
include tests/unit/unit.mk
-include tests/targets.mk
include tests/integration.mk
include murphi/model.mk
include tb/bench.mk
include flow/flow.mk
include flow/timing.mk

# Continuous integration: lock, design, bench, coverage and mutants, the unit tests with
# their mutant probe, the testbench in the four-state simulator, then the flow through
# placement with its checks
ci:
	signoff run signoff/sra.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j 4
	$(MAKE) --no-print-directory unit unit-mutant-probe sim
	bash .ci/flow.sh

clean:
	rm -rf $(BUILD)/*
