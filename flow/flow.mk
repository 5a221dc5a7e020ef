# Flow targets: synthesis, floorplan and placement, and their checks

FLOW_WORK = $(BUILD)/flow/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sra/base
SYNTH_DIR = $(BUILD)/flow/synth
RTL_FILES ?= rtl/sra_pkg.sv $(filter-out rtl/sra_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = $(wildcard constraints/*.sdc)

# The flow reads the synthesized netlist and constraints as they stand
FLOW_GIVEN = -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

# Stages whose hook scripts are newer than their database are run again
FLOW_HOOKS = 2_1_floorplan:flow/config.mk 2_1_floorplan:flow/derate.tcl 2_1_floorplan:flow/scan_swap.tcl \
  2_2_floorplan_macro:flow/macros.tcl 2_3_floorplan_tapcell:flow/tapcell.tcl 2_4_floorplan_pdn:flow/pdn.tcl \
  3_1_place_gp_skip_io:flow/scan_stitch.tcl 3_1_place_gp_skip_io:flow/scan_trace.tcl \
  3_2_place_iop:flow/pins.tcl 3_3_place_gp:flow/place_post.tcl 3_4_place_resized:flow/place_repair.tcl \
  4_1_cts:flow/route.mk 4_1_cts:flow/cts_pre.tcl 4_1_cts:flow/cts_post.tcl 4_1_cts:flow/scan_order.tcl \
  5_1_grt:flow/route_pre.tcl 5_2_route:flow/route_post.tcl \
  6_1_fill:flow/final_pre.tcl
flow_stale = for pair in $(FLOW_HOOKS); do \
  odb=$(FLOW_RESULTS)/$${pair%%:*}.odb; script=$${pair\#*:}; \
  if [ -f $$odb ] && [ $$script -nt $$odb ]; then rm -f $$odb; fi; done

.PHONY: synth floorplan place

synth: $(SYNTH_DIR)/sra.v

# A new list of sources also calls for a new netlist
SYNTH_LIST = $(SYNTH_DIR)/sources.txt
$(shell mkdir -p $(SYNTH_DIR); echo '$(RTL_FILES)' | cmp -s - $(SYNTH_LIST) || echo '$(RTL_FILES)' > $(SYNTH_LIST))

# Synthesis reads the functional constraints, not the layout's
$(SYNTH_DIR)/sra.v: $(RTL_FILES) $(filter-out constraints/flow.sdc,$(SDC_FILES)) tools/synth.tcl $(SYNTH_LIST)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/sra.v
	$(SYNTHESIZE) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -A8 '^cells ' $(SYNTH_DIR)/synth.log

# The flow sees a new netlist or constraints only as a missing database
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/sra.v
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC_FILES)
	mkdir -p $(FLOW_RESULTS)
	cp constraints/flow.sdc $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	@$(flow_stale)
	$(PNR_FLOW) $(FLOW_GIVEN) floorplan

place: floorplan
	@$(flow_stale)
	$(PNR_FLOW) $(FLOW_GIVEN) place

# Placed design as DEF and netlist, for the checks
PLACED_DEF = $(BUILD)/flow/place/sra.def
EQ_DIR = $(BUILD)/flow/eq

.PHONY: place-def place-check place-equiv place-early place-report place-image place-sdc flow-ci

place-def: place
	mkdir -p $(dir $(PLACED_DEF))
	FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$(PLACED_DEF) \
	  $(PNR_SCRIPT) flow/write_def.tcl > $(dir $(PLACED_DEF))/write_def.log 2>&1
	FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_NETLIST=$(dir $(PLACED_DEF))/sra.v \
	  $(PNR_SCRIPT) flow/write_netlist.tcl >> $(dir $(PLACED_DEF))/write_def.log 2>&1

# Floorplan, pin, keep-out, grid and scan targets
place-check: place-def
	PLACED_DEF=$(PLACED_DEF) SYNTH_STAT=$(SYNTH_DIR)/cells.txt FLOW_CONFIG=flow/config.mk \
	  $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl > $(BUILD)/flow/place/check.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|  *placed)|failed$$' $(BUILD)/flow/place/check.log; exit $$status

# The placed netlist against the RTL, in functional mode
place-equiv: place-def
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/net
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/stages
	sed -e '1,/);/{s/scan_out, *//;s/, *scan_out)/)/}' -e 's/^ *output \[32:0\] scan_out;/ wire [32:0] scan_out;/' \
	  $(dir $(PLACED_DEF))/sra.v > $(EQ_DIR)/net/sra.v
	$(call equivalence,$(EQ_DIR))

# Constraints, exceptions and taps of every mode on the placed design
place-early: place-def
	signoff run signoff/sra.toml --early $(PLACED_DEF)

place-report: place
	mkdir -p $(BUILD)/flow/place
	FLOW_TIMING=$(CURDIR)/$(BUILD)/flow/place/timing.txt $(PNR_FLOW) $(FLOW_GIVEN) \
	  run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl > $(BUILD)/flow/place/timing.log 2>&1
	cat $(BUILD)/flow/place/timing.txt

# The picture leaves out the grid, which would hide the cells
place-image: place-def
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(PLACED_DEF) > $(BUILD)/flow/place/cells.def
	FLOW_HOME=$(FLOW_HOME) FLOW_DEF=$(BUILD)/flow/place/cells.def FLOW_IMAGE=$(BUILD)/flow/place/sra.png \
	  $(OPENROAD_SCRIPT) flow/image.tcl > $(BUILD)/flow/place/image.log 2>&1

flow-ci: place-sdc place-check place-equiv place-early

# Constraints that the synthesis or the layout tool could not apply
place-sdc: place
	! grep -H -E 'SDC-002|STA-[0-9]+.*not found' $(SYNTH_DIR)/synth.log $(FLOW_WORK)/logs/asap7/sra/base/1_synth.log

# Clock tree, routing and the final layout
FINAL_DIR = $(BUILD)/final
CTS_DIR = $(BUILD)/flow/cts

.PHONY: cts cts-def cts-check stage-report grt route final final-equiv route-check final-image signoff-timing signoff

cts: place
	@$(flow_stale)
	$(PNR_FLOW) $(FLOW_GIVEN) cts

cts-def: cts
	mkdir -p $(CTS_DIR)
	FLOW_DB=$(FLOW_RESULTS)/4_cts.odb FLOW_DEF=$(CTS_DIR)/sra.def \
	  $(PNR_SCRIPT) flow/write_def.tcl > $(CTS_DIR)/write_def.log 2>&1

# Insertion delay and skew of the built trees at SS, estimated at M5's resistance
cts-check: cts-def
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(CTS_DIR)/sra.def

# Setup and hold of a saved stage at both corners (STAGE=4_cts, 5_1_grt)
STAGE ?= 5_1_grt
stage-report:
	FLOW_STAGE=$(STAGE) $(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl

# Routing starts only on a tree within the insertion and skew limits
grt: cts-check
	@$(flow_stale)
	$(PNR_FLOW) $(FLOW_GIVEN) grt

route: grt
	@$(flow_stale)
	$(PNR_FLOW) $(FLOW_GIVEN) route

# The final DEF and database are written before extraction, which drops the
# router's patches
final: route
	@$(flow_stale)
	$(PNR_FLOW) $(FLOW_GIVEN) finish
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/sra.def
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/sra.gds
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/sra.v
	cp $(FLOW_RESULTS)/6_final.odb $(FINAL_DIR)/sra.odb

# The final netlist against the RTL, in functional mode
final-equiv: final
	rm -rf $(BUILD)/flow/eq-final
	mkdir -p $(BUILD)/flow/eq-final/net
	cp -r $(SYNTH_DIR)/stages $(BUILD)/flow/eq-final/stages
	sed -e '1,/);/{s/scan_out, *//;s/, *scan_out)/)/}' -e 's/^ *output \[32:0\] scan_out;/ wire [32:0] scan_out;/' \
	  $(FINAL_DIR)/sra.v > $(BUILD)/flow/eq-final/net/sra.v
	$(call equivalence,$(BUILD)/flow/eq-final)

# The floorplan and scan targets again on the routed block, where repair after
# the tree can have moved a chain's end or a scan enable leaf
route-check:
	mkdir -p $(BUILD)/flow/route-check
	PLACED_DEF=$(FINAL_DIR)/sra.def SYNTH_STAT=$(SYNTH_DIR)/cells.txt FLOW_CONFIG=flow/config.mk \
	  $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl > $(BUILD)/flow/route-check/check.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|  *placed)|failed$$' $(BUILD)/flow/route-check/check.log; exit $$status

final-image: final
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FINAL_DIR)/sra.def > $(FINAL_DIR)/cells.def
	FLOW_HOME=$(FLOW_HOME) FLOW_DEF=$(FINAL_DIR)/cells.def FLOW_IMAGE=$(FINAL_DIR)/sra.png \
	  $(OPENROAD_SCRIPT) flow/image.tcl > $(FINAL_DIR)/image.log 2>&1

# Timing, slew and clock checks of the sign-off command alone, between layouts
signoff-timing: final
	signoff run signoff/sra.toml --only slack,electrical,clocks --out $(BUILD)/signoff/be-timing -j 8

# Every stage from the RTL to the GDS and the hand-off views, the sign-off
# command, and the project's own checks of the targets, test modes, views and
# timing. The own checks run side by side once the sign-off command has
# finished, since several read its parasitics and report, and each writes its
# output to a log of its own. The views check compares with the timing report's
# rows, so it runs after the others. Every check runs even when another fails,
# and the target fails if any did. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/, and SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_CHECKS = route-check clock-check slvt-check util-check idle-power occ-netlist-sim scan-sim four-state four-state-netlist \
  timing-report
SIGNOFF_LATE_CHECKS = views-sdc-check
SIGNOFF_FAILED = $(BUILD)/signoff/failed.txt
SIGNOFF_LOGS = $(BUILD)/signoff/checks

SIGNOFF_FLAGS ?=

signoff: views
	mkdir -p $(BUILD)/signoff
	rm -rf $(SIGNOFF_FAILED) $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/sra.toml --out $(BUILD)/signoff/full -j 8 $(SIGNOFF_FLAGS) || echo "signoff run" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory testmode-cells || echo testmode-cells >> $(SIGNOFF_FAILED)
	for check in $(SIGNOFF_CHECKS); do \
	  { $(MAKE) --no-print-directory $$check CLOCK_SPEF=$(BUILD)/signoff/full/parasitics/SS.spef \
	      SCAN_NETLIST=$(FINAL_DIR)/sra.v OCC_NETLIST=$(FINAL_DIR)/sra.v FOUR_STATE_NETLIST=$(FINAL_DIR)/sra.v \
	      > $(SIGNOFF_LOGS)/$$check.log 2>&1 || echo $$check >> $(SIGNOFF_FAILED); } & \
	done; wait
	for check in $(SIGNOFF_LATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1 || echo $$check >> $(SIGNOFF_FAILED); \
	done
	for check in $(SIGNOFF_CHECKS) $(SIGNOFF_LATE_CHECKS); do echo "== $$check"; cat $(SIGNOFF_LOGS)/$$check.log; done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL in"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every check passed"

# Hand-off views of the routed block: abstract, parasitics, the netlist, and a
# timing model and standalone constraints of each mode at each corner.
# VIEWS_FROM names another routed block's folder (sra.odb, sra.def, sra.v), which is
# then taken as it stands, without the flow.
VIEWS_DIR = $(BUILD)/views
VIEWS_FROM =
VIEWS_SOURCE = $(or $(VIEWS_FROM),$(FINAL_DIR))
VIEWS_CORNERS = SS FF TT
VIEWS_MODES = func shift capture
VIEWS_JOBS ?= 3
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sra_$(mode)_$(corner).sdc))
VIEWS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
views_libs = $(foreach vt,R L SL,$(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(VIEWS_LIB_DIR)/fakeram_256x128.lib $(VIEWS_LIB_DIR)/fakeram7_64x256.lib

.PHONY: views views-update views-sdc-check

views: $(if $(VIEWS_FROM),,final)
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_DIR)/sra.v $(VIEWS_DIR)/sra.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sra_$(corner).lib) $(VIEWS_SDC)
	ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/sra.v: $(VIEWS_SOURCE)/sra.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# A functional mode without the input drivers, which the timing model would
# otherwise count into every arc from a port
$(VIEWS_DIR)/constraints/func.sdc: $(SDC_FILES)
	rm -rf $(VIEWS_DIR)/constraints
	mkdir -p $(VIEWS_DIR)/constraints
	for file in $(SDC_FILES); do \
	  sed -e '/^set_driving_cell /d' -e 's|^source constraints/|source $(VIEWS_DIR)/constraints/|' \
	    $$file > $(VIEWS_DIR)/constraints/$$(basename $$file); done

# The router's own extraction gave clock arrivals up to 4 ps away from those of
# the sign-off parasitics at FF, enough to move a port budget's reference
# register, so the SPEF comes from OpenROAD's extractor on the routed DEF.
$(VIEWS_DIR)/sra.spef: $(VIEWS_SOURCE)/sra.def flow/views_extract.tcl
	mkdir -p $(VIEWS_DIR)
	FLOW_HOME=$(FLOW_HOME) VIEWS_DEF=$< VIEWS_SPEF=$@ \
	  $(OPENROAD_SCRIPT) flow/views_extract.tcl > $(VIEWS_DIR)/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/extract.log; exit 1; }

# The writer's version line is dropped from the LEF and Liberty, so that they
# change only with the layout
$(VIEWS_DIR)/sra.lef: $(VIEWS_SOURCE)/sra.odb flow/views_abstract.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DB=$< VIEWS_LEF=$@ $(PNR_SCRIPT) flow/views_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	sed -i '1{/generated-by/d}' $@

# One session a corner: with several loaded, every model takes the slow
# corner's clock to output
$(VIEWS_DIR)/sra_%.lib: $(VIEWS_DIR)/sra.spef $(VIEWS_DIR)/constraints/func.sdc flow/views_timing.tcl
	VIEWS_DB=$(VIEWS_SOURCE)/sra.odb VIEWS_LIBS="$(call views_libs,$*)" VIEWS_CORNER=$* \
	  VIEWS_SDC=$(VIEWS_DIR)/constraints/func.sdc VIEWS_SPEF=$(VIEWS_DIR)/sra.spef VIEWS_LIB=$@ \
	  $(PNR_SCRIPT) flow/views_timing.tcl > $(VIEWS_DIR)/timing_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }
	sed -i '1{/generated-by/d}' $@
	grep -E '^worst slack' $(VIEWS_DIR)/timing_$*.log

# One session a mode and corner, from the mode's own constraints. The port
# budgets come out as numbers against the clock edge at the clock pin, and they
# differ by corner because the tree's arrival does. The session runs in the
# timer that sign-off uses, so that it counts each budget from the same
# register, and it holds closed the same clock gates as the timing report.
$(VIEWS_DIR)/sra_%.sdc: $(VIEWS_DIR)/sra.spef $(SDC_FILES) flow/views_sdc.tcl
	FLOW_HOME=$(FLOW_HOME) VIEWS_DEF=$(VIEWS_SOURCE)/sra.def \
	  VIEWS_LIBS="$(call views_libs,$(lastword $(subst _, ,$*)))" \
	  VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
	  VIEWS_CLOSED_GATES="$(TIMING_CLOSED_$(firstword $(subst _, ,$*)))" \
	  VIEWS_SPEF=$(VIEWS_DIR)/sra.spef VIEWS_OUT=$@ \
	  $(OPENROAD_SCRIPT) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

# Each standalone constraint file, read with the routed netlist in a plain
# timer session, against the sign-off command's worst slack and against every
# row of the timing report in the same mode and corner: its path groups, and
# the input and output ports of each clock.
# VIEWS_CHECK_SPEF=$(VIEWS_DIR)/sra.spef reads the views' own parasitics instead.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECK_CORNERS = SS TT FF
VIEWS_CHECK_SPEF = $(BUILD)/signoff/full/parasitics/$${corner}.spef
VIEWS_SIGNOFF_REPORT = $(BUILD)/signoff/full/report.json
VIEWS_GROUPS = $(TIMING_DIR)/$${mode}_$${corner}/groups.txt
VIEWS_SDC_TOLERANCE = 0.2
VIEWS_ROW_TOLERANCE = 0.2
views_check_libs = $(foreach lib,$(call views_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(VIEWS_CHECK_DIR)/$(notdir $(lib)),$(lib)))

# The timer drops an arc without a condition whenever another arc between the
# same pins has a condition that constants make true. The kit's clock gate has
# a fall-only arc from CLK to GCLK under "(ENA) + (!ENA * SE)", so in shift,
# where scan_en holds ENA or SE high, tclk's rising edge would stop at every
# gate. The check reads the sequential libraries without that condition.
$(VIEWS_CHECK_DIR)/%.lib: $(VIEWS_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

views-sdc-check: $(filter $(VIEWS_CHECK_DIR)/%,$(foreach corner,$(VIEWS_CHECK_CORNERS),$(call views_check_libs,$(corner))))
	mkdir -p $(VIEWS_CHECK_DIR)
	failed=0; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CHECK_CORNERS); do \
	  VIEWS_LIBS="$(call views_check_libs,$${corner})" VIEWS_NETLIST=$(VIEWS_DIR)/sra.v \
	    VIEWS_SPEF=$(VIEWS_CHECK_SPEF) VIEWS_SDC=$(VIEWS_DIR)/sra_$${mode}_$${corner}.sdc \
	    VIEWS_REPORT=$(VIEWS_SIGNOFF_REPORT) VIEWS_SDC_TOLERANCE=$(VIEWS_SDC_TOLERANCE) \
	    VIEWS_GROUPS=$(VIEWS_GROUPS) VIEWS_ROW_TOLERANCE=$(VIEWS_ROW_TOLERANCE) \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	    sta -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/views_sdc_check.tcl \
	    > $(VIEWS_CHECK_DIR)/sdc_$${mode}_$${corner}.log 2>&1 || failed=1; \
	  grep -E '^(ok|FAIL|Warning|Error)' $(VIEWS_CHECK_DIR)/sdc_$${mode}_$${corner}.log \
	    || { echo "FAIL $$mode $$corner: no result"; tail -5 $(VIEWS_CHECK_DIR)/sdc_$${mode}_$${corner}.log; failed=1; }; \
	done; done; \
	exit $$failed

# The committed copies in views/, which the sign-off command compares with a
# fresh build
views-update: views
	cp $(VIEWS_DIR)/sra.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sra_$(corner).lib) $(VIEWS_SDC) views/
