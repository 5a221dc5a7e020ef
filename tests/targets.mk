# Targets that the sign-off command does not measure: clock trees, SLVT share, idle power, utilization

TARGETS_DIR = $(BUILD)/targets
TARGETS_THREADS ?= 2
TARGETS_TIMEOUT ?= 1800
TARGETS_KIT = $(FLOW_HOME)/platforms/asap7
TARGETS_OPENROAD = timeout $(TARGETS_TIMEOUT) openroad -no_init -threads $(TARGETS_THREADS) -exit

# Layout views of the kit and the macros
TARGETS_LEFS = $(TARGETS_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TARGETS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TARGETS_KIT)/lef/fakeram_256x128.lef $(TARGETS_KIT)/lef/fakeram7_64x256.lef

# Liberty of every Vt at one corner (SS or TT); the SRAM views are typical only
targets_libs = $(foreach vt,R L SL,$(foreach group,SEQ_$(vt)VT_$(1)_nldm_220123.lib INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz AO_$(vt)VT_$(1)_nldm_211120.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz, \
  $(TARGETS_KIT)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(TARGETS_KIT)/lib/NLDM/fakeram_256x128.lib $(TARGETS_KIT)/lib/NLDM/fakeram7_64x256.lib

# A check passes on exit 0 with its PASS line; anything else, a time-out included, fails it.
# $(call targets_verdict,LOG,NAME)
define targets_verdict
status=$$?; grep -E '^(FIGURE|PASS|FAIL)|^[a-z-]+:' $(1); \
if [ $$status -eq 0 ] && grep -qx '$(2): PASS' $(1); then true; \
else echo "$(2): FAIL (exit $$status, log $(1))"; exit 1; fi
endef

.PHONY: clock-check slvt-check idle-power util-check

# Clock insertion and skew at SS with the late derate, after the clock tree. Without a SPEF the
# clock wires are estimated at M5's resistance, as the flow builds the tree.
CLOCK_DB ?= $(BUILD)/final/sra.def
CLOCK_SPEF ?=
CLOCK_SDC ?= constraints/func.sdc
CLOCK_LIBS ?= $(call targets_libs,SS)
CLOCK_NAMES ?= lclk eclk
CLOCK_WIRE_LAYER ?= M5
CLOCK_INSERTION_LIMIT_PS ?= 350
CLOCK_SKEW_LIMIT_PS ?= 80
CLOCK_LATE_DERATE ?= 1.05

# A leaf net with more registers than this means that no tree was built
CLOCK_LEAF_FANOUT_LIMIT ?= 100

clock-check:
	@mkdir -p $(TARGETS_DIR)
	@FLOW_HOME=$(FLOW_HOME) CLOCK_DB=$(CLOCK_DB) CLOCK_LEFS="$(TARGETS_LEFS)" CLOCK_LIBS="$(CLOCK_LIBS)" \
	  CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) CLOCKS="$(CLOCK_NAMES)" \
	  CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	  CLOCK_LEAF_FANOUT_LIMIT=$(CLOCK_LEAF_FANOUT_LIMIT) CLOCK_LATE_DERATE=$(CLOCK_LATE_DERATE) \
	  $(TARGETS_OPENROAD) scripts/clock_tree_check.tcl > $(TARGETS_DIR)/clock_check.log 2>&1; \
	  $(call targets_verdict,$(TARGETS_DIR)/clock_check.log,clock-check)

# SLVT share of the standard-cell instances
SLVT_DB ?= $(BUILD)/final/sra.def
SLVT_LIMIT_PCT ?= 28

slvt-check:
	@mkdir -p $(TARGETS_DIR)
	@SLVT_DB=$(SLVT_DB) SLVT_LEFS="$(TARGETS_LEFS)" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(TARGETS_OPENROAD) scripts/slvt_share.tcl > $(TARGETS_DIR)/slvt_check.log 2>&1; \
	  $(call targets_verdict,$(TARGETS_DIR)/slvt_check.log,slvt-check)

# Utilization and outline of the layout. The outline is rounded to whole rows and sites and
# has a pin margin, so its ratio may differ from 1.5 by a fraction of a percent.
UTIL_DB ?= $(BUILD)/final/sra.def
UTIL_OUTLINE_RATIO ?= 1.5
UTIL_OUTLINE_TOLERANCE_PCT ?= 1

util-check:
	@mkdir -p $(TARGETS_DIR)
	@UTIL_DB=$(UTIL_DB) UTIL_LEFS="$(TARGETS_LEFS)" UTIL_OUTLINE_RATIO=$(UTIL_OUTLINE_RATIO) \
	  UTIL_OUTLINE_TOLERANCE_PCT=$(UTIL_OUTLINE_TOLERANCE_PCT) \
	  $(TARGETS_OPENROAD) scripts/utilization.tcl > $(TARGETS_DIR)/util_check.log 2>&1; \
	  $(call targets_verdict,$(TARGETS_DIR)/util_check.log,util-check)

# Idle against workload standard-cell power, from the bench's two runs on the final netlist, at
# the typical corner as in the sign-off command's power check. The workload counts over its whole
# run unless a window is given, as in the sign-off configuration's power table.
POWER_NETLIST ?= $(BUILD)/final/sra.v
POWER_DB ?= $(BUILD)/final/sra.def
POWER_SPEF ?=
POWER_SDC ?= constraints/func.sdc
POWER_LIBS ?= $(call targets_libs,TT)
POWER_SOURCES ?= rtl/sra_pkg.sv $(BENCH_MACROS) $(BENCH_FILES)
POWER_BENCH_TOP ?= sra_tb
POWER_SCOPE ?= power_window/bench/dut
POWER_WORKLOAD ?= +test=workload +seed=1
POWER_IDLE ?= +test=idle +seed=1
POWER_WORKLOAD_FROM_NS ?=
POWER_WORKLOAD_TO_NS ?=
POWER_LIMIT_PCT ?= 15
POWER_MIN_ANNOTATED_PCT ?= 95

# The simulation's C++ is built without optimization. At -Os a netlist of about 50,000 cells
# with the bench had not built after 25 minutes on two cores, and -O0 builds about 1.6 times faster.
POWER_COMPILE_OPT ?= -O0

idle-power:
	@mkdir -p $(TARGETS_DIR)
	@python3 scripts/idle_power.py --netlist $(POWER_NETLIST) --db $(POWER_DB) --lefs $(TARGETS_LEFS) \
	  --libs $(POWER_LIBS) --sdc $(POWER_SDC) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --kit-models $(TARGETS_KIT)/verilog/stdcell --sources $(POWER_SOURCES) \
	  --bench-top $(POWER_BENCH_TOP) --scope $(POWER_SCOPE) --workload='$(POWER_WORKLOAD)' --idle='$(POWER_IDLE)' \
	  $(if $(POWER_WORKLOAD_TO_NS),--workload-from-ns $(or $(POWER_WORKLOAD_FROM_NS),0) --workload-to-ns $(POWER_WORKLOAD_TO_NS)) \
	  --limit-pct $(POWER_LIMIT_PCT) --min-annotated-pct $(POWER_MIN_ANNOTATED_PCT) --compile-opt=$(POWER_COMPILE_OPT) \
	  --work $(TARGETS_DIR)/power --threads $(TARGETS_THREADS) --timeout $(TARGETS_TIMEOUT) --flow-home $(FLOW_HOME) \
	  > $(TARGETS_DIR)/idle_power.log 2>&1; \
	  $(call targets_verdict,$(TARGETS_DIR)/idle_power.log,idle-power)
