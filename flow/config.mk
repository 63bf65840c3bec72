# =============================================================================
# config.mk
# OpenROAD-flow-scripts settings for stim
# =============================================================================

export PLATFORM        = sky130hd
export DESIGN_NAME     = stim
export DESIGN_NICKNAME = stim

STIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK_HOME ?= $(STIM_ROOT)/build/flow
PDK_ROOT  ?= /opt/pdk
export STIM_ROOT

CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_DIR     = $(WORK_HOME)/views
SRAMS        = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

export VERILOG_FILES = $(addprefix $(STIM_ROOT)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(STIM_ROOT)/design.json"))["files"]))'))

# The flow's own mode leaves scan_en and scan_mode free, so that one netlist is
# repaired for operation and shift.
export SDC_FILE      = $(firstword $(wildcard $(STIM_ROOT)/constraints/stim_flow.sdc) \
                                   $(STIM_ROOT)/constraints/stim_func.sdc)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# The SRAMs have only a typical view, used at both corners. These run-time
# copies drop the 40 ps pin slew limit and add antenna gate area.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(VIEW_DIR)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(VIEW_DIR)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

# Sign-off times hold at tt as well, where the second pass missed it by 30 ps,
# so repair sees all three corners.
export CORNERS        = slow typ fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export TYP_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Approved cells only, in synthesis, repair, clock tree and hold repair. The
# platform adds its own list to this one.
export DONT_USE_CELLS = $(shell cat $(WORK_HOME)/cells/dont_use.txt)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND    = slang
export SYNTH_SCRIPT          = $(STIM_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL    = 1
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 12800

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline, pins and macros come from scripts/floorplan.py after synthesis.
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL       = $(WORK_HOME)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export MACRO_PLACE_HALO    = 15 15
export TAPCELL_TCL         = $(STIM_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(STIM_ROOT)/flow/pdn.tcl

export PRE_FLOORPLAN_TCL  = $(STIM_ROOT)/flow/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(STIM_ROOT)/flow/post_floorplan.tcl
export POST_PDN_TCL       = $(STIM_ROOT)/flow/post_pdn.tcl

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The cells fill about a tenth of the free core. At 0.5 they packed around the
# middle band and global route overflowed at the channel mouths (1,912); at
# 0.28, with the channels kept free, the overflow fell to 146.
export PLACE_DENSITY          = 0.28
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement stalled in its first virtual repair (over 30 minutes
# without progress); setup is repaired after detailed placement instead.
export GPL_TIMING_DRIVEN      = 0

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(STIM_ROOT)/flow/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL         = $(STIM_ROOT)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(STIM_ROOT)/flow/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL         = $(STIM_ROOT)/flow/post_detail_place.tcl

# STIM_BANDS=1 moves the interpolator's and the catch scheduler's cells that
# global placement leaves in the north band into the middle band (bands.tcl).
# In sixth-pass-c that sent global routing to 19,141 of overflow at its 25th
# congestion iteration (409 in sixth-pass-b without it), over the macro rows
# whose channels the moved units' crossings filled. STIM_BANDS=2, the default,
# gathers both units into the one of those two bands that holds more of their
# cells, so that the interpolator is not split across the macro row
# (twelfth-pass-b); 0 leaves them where global placement put them.
STIM_BANDS ?= 2
# STIM_ENGINE_TREES=1, the default, moves each pulse engine's stages before
# its raster from the south band into the middle band, as the specification's
# floorplan has them (bands.tcl, twelfth-pass-c and -d); 0 leaves them where
# global placement put them.
STIM_ENGINE_TREES ?= 1
export STIM_ENGINE_TREES
export STIM_BANDS
# STIM_NORTH_BAND=1, the default, moves the row ingress's cells that global
# placement leaves below the north band into its lowest rows (bands.tcl).
STIM_NORTH_BAND ?= 1
export STIM_NORTH_BAND

export SCAN_CHAINS      = 8
export SCAN_CHAIN_FILE  = $(WORK_HOME)/scan/chains.txt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Repair at global route keeps more in hand (pre_global_route.tcl).
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.0

# The buffers that take nets round the macros (macro_detours.tcl) look needless
# to placement's straight-line estimates, so repair never removes buffers.
export SKIP_BUFFER_REMOVAL = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Approved clock buffers only (clkbuf_8), and no dummy loads, which the tree
# builder would otherwise take from any inverter or buffer in the library.
# Leaves of up to 12 flops within 50 um in one clustering level: two levels
# gave a register tree 0.1 ns shallower, but nets of up to 20 leaf buffers
# whose far ends saw over 0.45 ns of slew at ss.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list sky130_fd_sc_hd__clkbuf_8 -sink_clustering_size 12 -sink_clustering_max_diameter 50

# Repair waits for the tree's own constraints, which the hook reads again.
export SKIP_CTS_REPAIR_TIMING = 1
export STIM_SDC_FILE          = $(SDC_FILE)
export PRE_CTS_TCL            = $(STIM_ROOT)/flow/pre_cts.tcl
# STIM_LEAF_SPLIT=1 cuts the leaves below the clock gates finer beside the
# leaf buffer, STIM_LEAF_SPLIT=2 hangs the cut parts below it (clock_tree.tcl).
# With the trees of the slot-tag and shadow gates built again (clock_tree.tcl),
# 2 is the default: it then cuts only the leaves of the two large
# descriptor-bank gates and the flops of the small gates (at 40 um), which left
# 18 register clock pins over 150 ps at tt in a trial tree step on the seventh
# pass's placement, against 607 in seventh-pass-d's tree step.
STIM_LEAF_SPLIT ?= 2
export STIM_LEAF_SPLIT
# STIM_PORT_TAPS=1, the default, joins the register-tree leaves of port
# registers far from the register mean through taps of their own
# (clock_tree.tcl); 0 leaves them as the tree builder made them.
STIM_PORT_TAPS ?= 1
export STIM_PORT_TAPS
export POST_CTS_TCL           = $(STIM_ROOT)/flow/post_cts.tcl
# STIM_OPERATION_FIRST=1, the default, repairs setup after the tree and at
# global route first with scan_en and scan_mode held at 0, as both sign-off
# modes hold them, and then with them free (post_cts.tcl,
# pre_global_route.tcl); 0 repairs with them free only.
STIM_OPERATION_FIRST ?= 1
export STIM_OPERATION_FIRST

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(STIM_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(STIM_ROOT)/flow/post_global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Setup, hold and electrical repair run here against the global route's
# parasitics at all three corners. The route may end with a few overflowed
# edges: five runs of the fourth pass stopped with 89 to 555 after layer
# assignment, most at the SRAM faces, and detailed routing takes them.
# STIM_GRT_REPAIR=1, the default, runs it; setup repair there is bounded and
# chains of repair buffers are removed before hold repair
# (pre_global_route.tcl). Without it (STIM_GRT_REPAIR=0, fifth-pass-d,
# release 1.0) nothing corrected what the estimates after the tree had
# missed: 7,154 slew misses and hold -0.73 ns at ss at sign-off.
STIM_GRT_REPAIR ?= 1
# STIM_GRT_MARGINS=1 gives that repair_design 30% slew and 20% capacitance
# margins (pre_global_route.tcl); off by default, since it stalled there in
# seventh-pass-c.
STIM_GRT_MARGINS ?= 0
export STIM_GRT_MARGINS
ifeq ($(STIM_GRT_REPAIR),1)
export SKIP_INCREMENTAL_REPAIR = 0
else
export SKIP_INCREMENTAL_REPAIR = 1
endif
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The routed-layout repair and the filler cells run as stages of their own
# (make route); the flow's filler step only stops a run that bypasses them.
export PRE_FILLCELL_TCL = $(STIM_ROOT)/flow/fill_guard.tcl

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(STIM_ROOT)/flow/pre_final_report.tcl

