# Simulator commands of the test-mode checks (tests/testmode/testmode.mk)

TESTSIM_THREADS ?= 2
TESTSIM_TIMEOUT ?= 900
TESTSIM_TOOL = poppy

# Four-state simulation, compiled and run at once. The cells' specify paths
# are left out. It exits non-zero on a compile error, $error or a failed
# assertion.
# $(call testsim_run,LIBRARY_FILES,INCLUDE_DIRS,SOURCES,TOP,PLUSARGS)
testsim_run = timeout $(TESTSIM_TIMEOUT) $(TESTSIM_TOOL) sim --threads $(TESTSIM_THREADS) \
  --build-threads $(TESTSIM_THREADS) -nospecify --timescale 1ps/1ps --seed 1 \
  $(addprefix -v ,$(1)) $(addprefix -I ,$(2)) $(3) --top $(4) $(5)

# Netlist reader for the probe and chain scripts
TESTSIM_READ_TOOL = openroad
TESTSIM_READ = timeout $(TESTSIM_TIMEOUT) $(TESTSIM_READ_TOOL) -no_init -threads 1 -exit

