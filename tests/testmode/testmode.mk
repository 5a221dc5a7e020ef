# Test-mode checks: OCC pulses and scan shift on netlists, and a four-state run of the RTL

TESTMODE_DIR = $(BUILD)/testsim
TESTMODE_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TESTMODE_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef

# Register clock to output in the cell models, in ns. Every other cell and
# the clock network have no delay. With none at all, a register whose clock
# passes a few more buffers in the tree can take the value that its
# neighbour launched on the same edge, which hold timing rules out in silicon.
TESTMODE_CLOCK_TO_Q ?= 0.01

TESTMODE_CELLS = $(TESTMODE_DIR)/cells_$(TESTMODE_CLOCK_TO_Q)ns
TESTMODE_MACROS = tb/macros/fakeram_256x128.v tb/macros/fakeram7_64x256.v
TESTMODE_RTL ?= rtl/sra_pkg.sv $(filter-out rtl/sra_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Netlists under test
OCC_NETLIST ?= $(BUILD)/flow/synth/sra.v
SCAN_NETLIST ?= $(BUILD)/flow/place/sra.v
FOUR_STATE_NETLIST ?= $(SCAN_NETLIST)

# Enough tclk cycles to flush the longest chain
FOUR_STATE_SHIFT_CYCLES ?= 1000

OCC_SIM_DIR = $(TESTMODE_DIR)/occ
SCAN_SIM_DIR = $(TESTMODE_DIR)/scan
FOUR_STATE_DIR = $(TESTMODE_DIR)/four_state
FOUR_STATE_NETLIST_DIR = $(TESTMODE_DIR)/four_state_netlist

# A run passes on exit 0 with a count of checks, none failed, and PASS as the
# last line of its output. The simulator's own messages go to LOG.err, and
# the command that repeats the run is beside the log.
define testmode_verdict
status=$$?; tail -n 12 $(1); grep -c . $(1).err | sed 's/$$/ simulator messages/'; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = PASS ] && \
  grep -qE '^[a-z_]+: [1-9][0-9]* passed, 0 failed$$' $(1) && ! grep -qE '^(ERROR|FAIL)' $(1); then \
  echo "$(2): PASS"; \
else \
  tail -n 5 $(1).err; echo "$(2): FAIL (exit $$status, log $(1))"; exit 1; \
fi
endef

define testmode_need
@test -n "$$(command -v $(TESTSIM_TOOL))" || { echo "$@: simulator not found"; exit 1; }
@test -n "$$(command -v $(TESTSIM_READ_TOOL))" || { echo "$@: netlist reader not found"; exit 1; }
endef

.PHONY: occ-netlist-sim scan-sim four-state four-state-netlist testmode-cells

# Kit cell models, read where the kit keeps them. The kit has models of the
# RVT cells only, so copies are made for the run: renamed for LVT and SLVT,
# with the register delay, and empty modules for cells without logic.
testmode-cells: $(TESTMODE_CELLS)/done

$(TESTMODE_CELLS)/done: tests/testmode/testmode.mk
	@test -d "$(TESTMODE_KIT_MODELS)" || { echo "no kit cell models under $(TESTMODE_KIT_MODELS)"; exit 1; }
	rm -rf $(TESTMODE_CELLS)
	mkdir -p $(TESTMODE_CELLS)
	set -e; for model in $(TESTMODE_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e "s/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #($(TESTMODE_CLOCK_TO_Q)) (\2, \3);/" \
	      $$model > $(TESTMODE_CELLS)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	test $$(grep -c 'buf #' $(TESTMODE_CELLS)/asap7sc7p5t_SEQ_RVT_*.v) -ge 20
	sed -n 's/^MACRO \(\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*\).*/module \1;\nendmodule/p' \
	  $(TESTMODE_KIT_LEFS)/asap7sc7p5t_28_*_1x_220121a.lef > $(TESTMODE_CELLS)/physical.v
	test -s $(TESTMODE_CELLS)/physical.v
	touch $@

TESTMODE_CELL_FILES = $(wildcard $(TESTMODE_CELLS)/*.v)

# Zero-delay OCC simulation of a netlist, with the OCC unit test's stimulus and checks
occ-netlist-sim: testmode-cells
	$(testmode_need)
	@test -f "$(OCC_NETLIST)" || { echo "$@: no netlist $(OCC_NETLIST)"; exit 1; }
	rm -rf $(OCC_SIM_DIR)
	mkdir -p $(OCC_SIM_DIR)
	@echo "$@: branch registers of $(OCC_NETLIST)"
	@FLOW_HOME=$(FLOW_HOME) NETLIST=$(OCC_NETLIST) PROBES=$(OCC_SIM_DIR)/occ_probes.svh \
	  $(TESTSIM_READ) scripts/occ_netlist_probes.tcl > $(OCC_SIM_DIR)/probes.log 2>&1 || \
	  { status=$$?; grep -E 'Error|ERROR' $(OCC_SIM_DIR)/probes.log; \
	    echo "$@: FAIL (branch registers not found, exit $$status, log $(OCC_SIM_DIR)/probes.log)"; exit 1; }
	@grep 'observed at' $(OCC_SIM_DIR)/probes.log
	@echo '$(call testsim_run,$(TESTMODE_CELL_FILES) $(TESTMODE_MACROS),$(OCC_SIM_DIR),$(OCC_NETLIST) \
	  tests/testmode/occ_harness.sv tests/unit/occ_tb.sv,occ_tb)' > $(OCC_SIM_DIR)/sim.cmd
	@sh $(OCC_SIM_DIR)/sim.cmd > $(OCC_SIM_DIR)/sim.log 2> $(OCC_SIM_DIR)/sim.log.err; \
	  $(call testmode_verdict,$(OCC_SIM_DIR)/sim.log,$@ on $(OCC_NETLIST))

# Scan shift through every chain of a stitched netlist, chains traced from the netlist
scan-sim: testmode-cells
	$(testmode_need)
	@test -f "$(SCAN_NETLIST)" || { echo "$@: no netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_SIM_DIR)
	mkdir -p $(SCAN_SIM_DIR)
	@echo "$@: chains of $(SCAN_NETLIST)"
	@FLOW_HOME=$(FLOW_HOME) NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_SIM_DIR)/scan_chains.svh \
	  $(TESTSIM_READ) scripts/scan_chain_list.tcl > $(SCAN_SIM_DIR)/chains.log 2>&1 || \
	  { status=$$?; grep -E 'Error|ERROR' $(SCAN_SIM_DIR)/chains.log; \
	    echo "$@: FAIL (chains not traced, exit $$status, log $(SCAN_SIM_DIR)/chains.log)"; exit 1; }
	@grep -E '^chain|scan registers' $(SCAN_SIM_DIR)/chains.log
	@echo '$(call testsim_run,$(TESTMODE_CELL_FILES) $(TESTMODE_MACROS),$(SCAN_SIM_DIR),$(SCAN_NETLIST) \
	  tests/testmode/scan_tb.sv,scan_tb)' > $(SCAN_SIM_DIR)/sim.cmd
	@sh $(SCAN_SIM_DIR)/sim.cmd > $(SCAN_SIM_DIR)/sim.log 2> $(SCAN_SIM_DIR)/sim.log.err; \
	  $(call testmode_verdict,$(SCAN_SIM_DIR)/sim.log,$@ on $(SCAN_NETLIST))

# Four-state run of the RTL
four-state: testmode-cells
	$(testmode_need)
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	@echo '$(call testsim_run,$(TESTMODE_CELL_FILES) $(TESTMODE_MACROS),,$(TESTMODE_RTL) \
	  tests/testmode/four_state_tb.sv,four_state_tb)' > $(FOUR_STATE_DIR)/rtl.cmd
	@sh $(FOUR_STATE_DIR)/rtl.cmd > $(FOUR_STATE_DIR)/rtl.log 2> $(FOUR_STATE_DIR)/rtl.log.err; \
	  $(call testmode_verdict,$(FOUR_STATE_DIR)/rtl.log,$@ on the RTL)

# The same run on a netlist, with known data behind the low valids
four-state-netlist: testmode-cells
	$(testmode_need)
	@test -f "$(FOUR_STATE_NETLIST)" || { echo "$@: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	rm -rf $(FOUR_STATE_NETLIST_DIR)
	mkdir -p $(FOUR_STATE_NETLIST_DIR)
	@echo '$(call testsim_run,$(TESTMODE_CELL_FILES) $(TESTMODE_MACROS),,rtl/sra_pkg.sv $(FOUR_STATE_NETLIST) \
	  tests/testmode/four_state_tb.sv,four_state_tb,+shift_cycles=$(FOUR_STATE_SHIFT_CYCLES) +idle_data=0)' \
	  > $(FOUR_STATE_NETLIST_DIR)/netlist.cmd
	@sh $(FOUR_STATE_NETLIST_DIR)/netlist.cmd > $(FOUR_STATE_NETLIST_DIR)/netlist.log 2> $(FOUR_STATE_NETLIST_DIR)/netlist.log.err; \
	  $(call testmode_verdict,$(FOUR_STATE_NETLIST_DIR)/netlist.log,$@ on $(FOUR_STATE_NETLIST))
