# Dispatch's cut and the tracker's busy flag, in the four-state simulator and in Verilator

UNIT_DISPATCH_CUT_FILES := \
  $(UNIT_RTL)/sra_pkg.sv \
  $(UNIT_RTL)/sram_256x128.sv \
  tb/macros/fakeram_256x128.v \
  $(UNIT_RTL)/ingress_store.sv \
  $(UNIT_RTL)/credit_ctl.sv \
  $(UNIT_RTL)/dispatch.sv \
  tests/unit/dispatch_cut_tb.sv

UNIT_TRACKER_BUSY_FILES := \
  $(UNIT_RTL)/sra_pkg.sv \
  $(UNIT_RTL)/sync_bit.sv \
  $(UNIT_RTL)/clock_gate.sv \
  $(UNIT_RTL)/clock_mux.sv \
  $(UNIT_RTL)/occ.sv \
  $(UNIT_RTL)/wake_ctl.sv \
  $(UNIT_RTL)/ring_node.sv \
  $(UNIT_RTL)/sram_64x256.sv \
  tb/macros/fakeram7_64x256.v \
  $(UNIT_RTL)/np_tracker.sv \
  tests/unit/np_tracker_busy_tb.sv

UNIT_TRACKER_EVENT_BUSY_FILES := \
  $(UNIT_RTL)/sra_pkg.sv \
  $(UNIT_RTL)/sram_64x256.sv \
  tb/macros/fakeram7_64x256.v \
  $(UNIT_RTL)/np_tracker.sv \
  tests/unit/np_tracker_event_busy_tb.sv

# Kit cells of the clock gate and clock mux, for the four-state simulator
UNIT_CELL_MODELS := \
  $(UNIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(UNIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: unit-dispatch-cut unit-dispatch-cut-sim unit-dispatch-cut-verilator
.PHONY: unit-np-tracker-busy unit-np-tracker-busy-sim unit-np-tracker-busy-verilator
.PHONY: unit-np-tracker-event-busy unit-np-tracker-event-busy-sim
.PHONY: unit-np-tracker-event-busy-verilator

unit-dispatch-cut: unit-dispatch-cut-sim unit-dispatch-cut-verilator

unit-dispatch-cut-sim:
	$(call unit_sim_run,dispatch_cut_tb,,$(UNIT_DISPATCH_CUT_FILES))

unit-dispatch-cut-verilator:
	$(call unit_run,dispatch_cut_tb,$(UNIT_DISPATCH_CUT_FILES))

unit-np-tracker-busy: unit-np-tracker-busy-sim unit-np-tracker-busy-verilator

unit-np-tracker-busy-sim: unit-cells
	$(call unit_sim_run,np_tracker_busy_tb,$(UNIT_CELL_MODELS),$(UNIT_TRACKER_BUSY_FILES))

unit-np-tracker-busy-verilator: unit-cells
	$(call unit_run,np_tracker_busy_tb,$(UNIT_TRACKER_BUSY_FILES) $(UNIT_CELL_FILES))

# The tracker alone, with event_ready held low by the bench
unit-np-tracker-event-busy: unit-np-tracker-event-busy-sim unit-np-tracker-event-busy-verilator

unit-np-tracker-event-busy-sim:
	$(call unit_sim_run,np_tracker_event_busy_tb,,$(UNIT_TRACKER_EVENT_BUSY_FILES))

unit-np-tracker-event-busy-verilator:
	$(call unit_run,np_tracker_event_busy_tb,$(UNIT_TRACKER_EVENT_BUSY_FILES))
