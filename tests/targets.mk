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

# Idle against workload standard-cell power, each from a power-only run of the sign-off command
# on the layout in $(BUILD). The workload run is the one that the sign-off configuration sets.
# The idle run is judged whole, start-up and the closing wakes included, and its quiet window
# (idle_start_ns to idle_end_ns, as the bench prints them) is run and reported beside it.
# Every instance is grouped by the clock and OCC branch that reach it, and the root gates'
# enables are traced in the RTL idle run, which must agree with the power runs' activity.
POWER_CONFIG ?= signoff/sra.toml
POWER_IDLE_RUN ?= test=idle
POWER_QUIET_FROM ?= idle_start_ns
POWER_QUIET_TO ?= idle_end_ns
POWER_LIMIT_PCT ?= 15
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 3600
POWER_DIR = $(TARGETS_DIR)/power

.PHONY: idle-power-selftest

idle-power:
	@mkdir -p $(POWER_DIR)/trace
	@{ { GROUPS_LIBS="$(call targets_libs,TT)" GROUPS_LEFS="$(TARGETS_LEFS)" GROUPS_DB=$(BUILD)/final/sra.def \
	       GROUPS_SDC=constraints/func.sdc GROUPS_OUT=$(POWER_DIR)/groups.tsv \
	       $(TARGETS_OPENROAD) scripts/power_groups.tcl > $(POWER_DIR)/groups.log 2>&1 || \
	       { echo "idle-power: instance groups failed, log $(POWER_DIR)/groups.log"; false; }; } && \
	   { verilator $(BENCH_FLAGS) --top-module sra_tb -Mdir $(POWER_DIR)/trace/obj -o sra_tb \
	       $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES) scripts/root_gate_trace.sv \
	       > $(POWER_DIR)/trace/build.log 2>&1 || \
	       { echo "idle-power: gate trace build failed, log $(POWER_DIR)/trace/build.log"; false; }; } && \
	   { timeout $(TARGETS_TIMEOUT) $(POWER_DIR)/trace/obj/sra_tb +$(POWER_IDLE_RUN) > $(POWER_DIR)/trace/idle.log 2>&1; \
	     python3 scripts/idle_power.py --config $(POWER_CONFIG) --build $(BUILD) --out $(POWER_DIR) \
	       --idle-run '$(POWER_IDLE_RUN)' --quiet-from $(POWER_QUIET_FROM) --quiet-to $(POWER_QUIET_TO) \
	       --groups $(POWER_DIR)/groups.tsv --trace $(POWER_DIR)/trace/idle.log --summary $(POWER_DIR)/summary.json \
	       --limit-pct $(POWER_LIMIT_PCT) --threads $(POWER_THREADS) --timeout $(POWER_TIMEOUT); }; \
	 } > $(TARGETS_DIR)/idle_power.log 2>&1; \
	  $(call targets_verdict,$(TARGETS_DIR)/idle_power.log,idle-power)

# The judgement of idle-power on made-up reports, broken ones among them
idle-power-selftest:
	@mkdir -p $(TARGETS_DIR)
	@python3 scripts/idle_power.py --self-test > $(TARGETS_DIR)/idle_power_selftest.log 2>&1; \
	  $(call targets_verdict,$(TARGETS_DIR)/idle_power_selftest.log,idle-power-selftest)
