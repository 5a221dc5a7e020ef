# Unit tests, run from the repository root

UNIT_BUILD = $(BUILD)/unit

# RTL folder, which the mutant probe points at a changed copy
UNIT_RTL ?= rtl
UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
UNIT_VERILATOR := verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-SPECIFYIGN

# Kit cell models, read where the kit keeps them
UNIT_CELL_FILES := \
  -v $(UNIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  -v $(UNIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  -v $(UNIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

UNIT_OCC_FILES := \
  rtl/sync_bit.sv \
  rtl/clock_gate.sv \
  rtl/clock_mux.sv \
  rtl/occ.sv \
  tests/unit/occ_harness.sv \
  tests/unit/occ_tb.sv

UNIT_RING_FILES := \
  rtl/sra_pkg.sv \
  rtl/sync_bit.sv \
  rtl/ring_node.sv \
  tests/unit/ring_node_tb.sv

UNIT_TX_ORDER_FILES := \
  rtl/sra_pkg.sv \
  rtl/sram_256x128.sv \
  tb/macros/fakeram_256x128.v \
  rtl/read_table.sv \
  rtl/tx_buffer.sv \
  rtl/tx_out.sv \
  tests/unit/tx_order_tb.sv

# Build and run one bench; it passes only on exit 0 with PASS as a line of its own
define unit_run
	@mkdir -p $(UNIT_BUILD)
	rm -rf $(UNIT_BUILD)/$(1)
	$(UNIT_VERILATOR) --top-module $(1) -Mdir $(UNIT_BUILD)/$(1) $(2) > $(UNIT_BUILD)/$(1).build.log 2>&1 || { cat $(UNIT_BUILD)/$(1).build.log; exit 1; }
	$(UNIT_BUILD)/$(1)/V$(1) > $(UNIT_BUILD)/$(1).log 2>&1; status=$$?; cat $(UNIT_BUILD)/$(1).log; test $$status -eq 0 && grep -qx PASS $(UNIT_BUILD)/$(1).log
endef

# Four-state run of one bench in the team's simulator, with the same verdict
# $(call unit_sim_run,TOP,LIBRARY_FILES,SOURCES)
define unit_sim_run
	@mkdir -p $(UNIT_BUILD)
	$(call testsim_run,$(2),,$(3),$(1)) > $(UNIT_BUILD)/$(1).sim.log 2>&1; status=$$?; \
	  cat $(UNIT_BUILD)/$(1).sim.log; test $$status -eq 0 && grep -qx PASS $(UNIT_BUILD)/$(1).sim.log
endef

.PHONY: unit unit-occ unit-ring unit-cells unit-tx-order unit-mutant-probe

unit: unit-occ unit-ring unit-dn-cdc unit-dn-link unit-dispatch-cut unit-np-tracker-busy \
  unit-np-tracker-event-busy unit-read-table

# Each mutant of the probe's table must fail its unit test, which must pass on clean RTL
unit-mutant-probe:
	BUILD=$(abspath $(BUILD)) bash tests/unit/mutant_probe.sh

unit-cells:
	@test -n "$(FLOW_HOME)" && test -d "$(UNIT_CELLS)" || { echo "unit: no kit cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }

unit-occ: unit-cells
	$(call unit_run,occ_tb,$(UNIT_OCC_FILES) $(UNIT_CELL_FILES))

unit-ring:
	$(call unit_run,ring_node_tb,$(UNIT_RING_FILES))

# Transmit read order, run on its own: it reports how many main ring TLPs passed a waiting
# request, and fails only when the bench itself goes wrong
unit-tx-order:
	$(call unit_run,tx_order_tb,$(UNIT_TX_ORDER_FILES))

include tests/unit/dn.mk
include tests/unit/control.mk
include tests/unit/read.mk
