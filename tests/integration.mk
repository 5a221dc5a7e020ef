# Figures for chip integration: clock insertion and the unit picture

INTEGRATION_DIR = $(BUILD)/integration
INTEGRATION_THREADS ?= 2
INTEGRATION_TIMEOUT ?= 1800

.PHONY: clock-insertion units-image

# Insertion delay of every clock from its pin, one session for each mode and corner, on the
# routed layout with the parasitics that the sign-off command extracted
INSERTION_DEF ?= $(BUILD)/final/sra.def
INSERTION_SPEF_DIR ?= $(BUILD)/signoff/full/parasitics
INSERTION_CORNERS ?= SS TT FF

# Mode, constraints and the clocks measured in it
INSERTION_RUNS = func:constraints/func.sdc:lclk,eclk,rclk shift:constraints/shift.sdc:tclk

insertion_field = $(word $(2),$(subst :, ,$(1)))

# $(call insertion_run,CORNER,RUN)
define insertion_run
log=$(INTEGRATION_DIR)/insertion_$(call insertion_field,$(2),1)_$(1).log; \
echo "clock-insertion: $(call insertion_field,$(2),1) at $(1)"; \
test -f $(INSERTION_SPEF_DIR)/$(1).spef || { echo "clock-insertion: FAIL (no parasitics $(INSERTION_SPEF_DIR)/$(1).spef)"; exit 1; }; \
INSERTION_CORNER=$(1) INSERTION_MODE=$(call insertion_field,$(2),1) \
  INSERTION_SDC=$(call insertion_field,$(2),2) INSERTION_CLOCKS="$(subst $(comma), ,$(call insertion_field,$(2),3))" \
  INSERTION_LIBS="$(call targets_libs,$(1))" INSERTION_LEFS="$(TARGETS_LEFS)" \
  INSERTION_DEF=$(INSERTION_DEF) INSERTION_SPEF=$(INSERTION_SPEF_DIR)/$(1).spef \
  timeout $(INTEGRATION_TIMEOUT) openroad -no_init -threads $(INTEGRATION_THREADS) -exit \
  scripts/clock_insertion.tcl > $$log 2>&1; \
  $(call targets_verdict,$$log,clock-insertion); \
grep '^insertion ' $$log >> $(INTEGRATION_DIR)/clock_insertion.txt
endef

comma = ,

clock-insertion:
	@test -f $(INSERTION_DEF) || { echo "$@: FAIL (no layout $(INSERTION_DEF))"; exit 1; }
	@mkdir -p $(INTEGRATION_DIR)
	@echo "# clock mode corner sinks count min mean max latest_late (ps)" > $(INTEGRATION_DIR)/clock_insertion.txt
	@$(foreach corner,$(INSERTION_CORNERS),$(foreach run,$(INSERTION_RUNS),$(call insertion_run,$(corner),$(run));))
	@cat $(INTEGRATION_DIR)/clock_insertion.txt

# Placement picture of the routed block by unit, for the floorplan section of the plan. The
# cells that synthesis named by number are given the unit of their neighbours.
UNITS_DEF ?= $(BUILD)/final/sra.def
UNITS_PYTHON ?= $(or $(PYTHON_EXE),python3)

units-image:
	@test -f $(UNITS_DEF) || { echo "$@: FAIL (no layout $(UNITS_DEF))"; exit 1; }
	@mkdir -p $(INTEGRATION_DIR)
	$(UNITS_PYTHON) scripts/units_image.py --def $(UNITS_DEF) $(addprefix --lef ,$(TARGETS_LEFS)) \
	  --out $(INTEGRATION_DIR)/sra_units.png
	cp $(INTEGRATION_DIR)/sra_units.png doc/images/sra_units.png
