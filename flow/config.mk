# Goral-SRA layout settings for OpenROAD-flow-scripts (asap7)

export DESIGN_NAME = sra
export DESIGN_NICKNAME = sra
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE = $(PROJECT)/constraints/flow.sdc
export PROJECT

# Libraries
# Timing and repair at the slow and fast corners. The SRAM views are typical
# only, so both corners read the same one.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# Derates for every timed step
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/derate.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/derate.tcl
export PRE_RESIZE_TCL = $(PROJECT)/flow/derate.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT)/flow/derate.tcl

# Floorplan
# Outline 1.5 times as tall as wide at 53% utilization of the synthesized area
# at RTL freeze (NP_ENTRIES 32):
#   standard cells (synthesis, Liberty area)  8,011.8 um2
#   7 x fakeram_256x128 (16.72 x 84.0)        9,831.4 um2
#   1 x fakeram7_64x256 (33.25 x 46.8)        1,556.1 um2
#   core = 19,399.3 / 0.53 = 36,602 um2, width = sqrt(36,602 / 1.5) = 156.21 um
# The core is rounded to whole sites (0.054 um) and rows (0.27 um):
#   2,893 sites by 868 rows = 156.222 x 234.36 um (52.99%), with a 1.08 um
#   margin to the die for the pins: die 158.382 x 236.52 um (37,460.5 um2).
export CORE_AREA = 1.08 1.08 157.302 235.44
export DIE_AREA = 0 0 158.382 236.52
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement only weights nets. Its repair passes, made while the
# cells are still bunched, left 3,421 buffers and inverters of which most were
# not needed once the cells were spread (layout run 014).
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/place_post.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/place_repair.tcl
export SKIP_REPORT_METRICS = 1

include $(PROJECT)/flow/route.mk
