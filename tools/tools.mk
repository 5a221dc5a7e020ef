# Tools and their own commands, for the flow targets in flow/flow.mk

-include tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6

# Synthesis
SYNTHESIZE = THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl

# Place and route, as the OpenROAD flow run by the layout tool
PNR_EXE = /usr/local/bin/laypnr
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)
PNR_SCRIPT = $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit

# Pictures and checks in the open tools
OPENROAD_SCRIPT = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(FLOW_THREADS) -exit

# Libraries of the slow corner, for the reference and the check
SS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,R L SL,$(SS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(SS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(SS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SS_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SS_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(SS_LIB_DIR)/fakeram_256x128.lib $(SS_LIB_DIR)/fakeram7_64x256.lib
comma = ,

# Equivalence of a netlist in $(1)/net/sra.v with the RTL, in folder $(1), with
# the synthesis stages in $(1)/stages. The checker refuses links in its paths
# and inputs in its own folder. The scan outputs are left out of both sides.
define equivalence
	rm -rf $(1)/ref
	mkdir -p $(1)/ref
	gatesyn ref --top sra $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(RTL_FILES) > $(1)/ref/ref.log 2>&1 \
	  || { tail -5 $(1)/ref/ref.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	  "  - ['net/sra.v', 'ref/ref.v.boxes']" \
	  "verilog_design1_top: 'sra'" \
	  "verilog_design2_top: 'sra'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['lclk', 'eclk', 'rclk', 'tclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['stages']" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_R']" \
	  "budget_wall_s: 480" \
	  "threads: $(FLOW_THREADS)" \
	  "report_json: 'report.json'" > $(1)/job.yaml
	cd $$(readlink -f $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	grep -m1 'Verdict' $(1)/eqcheck.log
endef
