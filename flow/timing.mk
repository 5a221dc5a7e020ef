# Timing of the routed layout by mode, corner and path group, with the parasitics that the
# sign-off command extracted, and its tables for doc/timing.rst

TIMING_DIR = $(BUILD)/timing
TIMING_DB ?= $(FINAL_DIR)/sra.def
TIMING_SDC_DIR ?= constraints
TIMING_SIGNOFF ?= $(BUILD)/signoff/full
TIMING_SPEF_DIR ?= $(TIMING_SIGNOFF)/parasitics
TIMING_SIGNOFF_REPORT ?= $(TIMING_SIGNOFF)/report.json
TIMING_MODES = func shift capture
TIMING_CORNERS = SS TT FF
TIMING_THREADS ?= 2
TIMING_TIMEOUT ?= 1800
TIMING_TOLERANCE_PS ?= 2
TIMING_TABLES = $(TIMING_DIR)/timing_tables.rst
TIMING_LEFS = $(TARGETS_LEFS)
TIMING_OPENROAD = timeout $(TIMING_TIMEOUT) openroad -no_init -no_splash -threads $(TIMING_THREADS) -exit

# Clock gates that each mode holds closed: the OCCs' tclk gates outside shift, and their
# functional gates in shift
TIMING_CLOSED_func = u_occ_e.u_tclk_gate.u_icg u_occ_l.u_tclk_gate.u_icg
TIMING_CLOSED_capture = $(TIMING_CLOSED_func)
TIMING_CLOSED_shift = u_occ_e.u_core_gate.u_icg u_occ_e.u_on_gate.u_icg u_occ_l.u_core_gate.u_icg \
  u_occ_l.u_on_gate.u_icg

# SPEF of a corner: TIMING_SPEF_SS and so on, else the sign-off command's
timing_spef = $(or $(TIMING_SPEF_$(1)),$(TIMING_SPEF_DIR)/$(1).spef)

TIMING_SESSIONS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))

.PHONY: timing-report timing-sessions timing-update

# One session a mode and corner, with that corner's libraries alone. The SRAM views are
# typical at every corner. A missing layout or SPEF is left to the session, which fails on it,
# and so does a constraint that matches no object.
define timing_session
$(TIMING_DIR)/$(1)_$(2)/groups.txt: scripts/timing_report.tcl $(SDC_FILES) $(wildcard $(TIMING_SDC_DIR)/*.sdc) $(wildcard $(TIMING_DB) $(call timing_spef,$(2)))
	@rm -rf $(TIMING_DIR)/$(1)_$(2)
	@mkdir -p $(TIMING_DIR)
	@echo "timing-report: $(1) $(2)"
	@TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_OUT=$(TIMING_DIR)/$(1)_$(2) TIMING_DB=$(TIMING_DB) \
	  TIMING_LIBS="$(call targets_libs,$(2))" TIMING_LEFS="$(TIMING_LEFS)" \
	  TIMING_SDC=$(TIMING_SDC_DIR)/$(1).sdc TIMING_SPEF=$(call timing_spef,$(2)) \
	  TIMING_CLOSED_GATES="$(TIMING_CLOSED_$(1))" \
	  $(TIMING_OPENROAD) scripts/timing_report.tcl > $(TIMING_DIR)/$(1)_$(2).log 2>&1 \
	  && ! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\].* not found' $(TIMING_DIR)/$(1)_$(2).log \
	  || { tail -3 $(TIMING_DIR)/$(1)_$(2).log; rm -rf $(TIMING_DIR)/$(1)_$(2); \
	       echo "timing-report: $(1) $(2) FAIL (log $(TIMING_DIR)/$(1)_$(2).log)"; exit 1; }
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_session,$(mode),$(corner)))))

# Three sessions at a time: each takes about four minutes on two threads and 2 GB or less,
# and make signoff starts this beside its other own checks.
TIMING_JOBS ?= 3

timing-sessions: $(foreach session,$(TIMING_SESSIONS),$(TIMING_DIR)/$(session)/groups.txt)

timing-report: scripts/timing_tables.tcl
	@$(MAKE) --no-print-directory -j $(TIMING_JOBS) timing-sessions
	@TIMING_DIR=$(TIMING_DIR) TIMING_SESSIONS="$(TIMING_SESSIONS)" TIMING_SIGNOFF_REPORT=$(TIMING_SIGNOFF_REPORT) \
	  TIMING_TOLERANCE_PS=$(TIMING_TOLERANCE_PS) TIMING_TABLES=$(TIMING_TABLES) \
	  tclsh scripts/timing_tables.tcl

# The committed copy that doc/timing.rst includes
timing-update: timing-report
	cp $(TIMING_TABLES) doc/timing_tables.rst
