# ============================================================================
# config.mk                   layout settings of the sqf block
# ============================================================================

FLOW_DIR  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(FLOW_DIR)/..)
MACRO_DIR ?= $(REPO_DIR)/build/macros

export DESIGN_NAME     = sqf
export DESIGN_NICKNAME = sqf
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

# The netlist comes from the block's own synthesis step.
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/sqf.v
export SDC_FILE             = $(REPO_DIR)/constraints/func.sdc

# LVT is the main flavour and gives the flops and clock buffers. SLVT is
# left to timing repair and is counted against its 32% cap. RVT is read only
# for the cells that the RTL instantiates in its clock wrappers.
export ASAP7_USE_VT = LVT SLVT RVT

export SRAM_SHAPES     = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach shape,$(SRAM_SHAPES),$(MACRO_DIR)/lef/$(shape).lef)
export ADDITIONAL_LIBS = $(foreach shape,$(SRAM_SHAPES),$(MACRO_DIR)/lib/$(shape).lib)

# The SRAM views are typical only, so the same view serves both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file is read, so the list is
# forced. Flops without a scan twin are barred (DFFHQx4, DFFLQx4, DFFASRHQN),
# and scan flops stay free so that repair can size them after the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze: 586 rows by 4390 sites, 237.06 x 158.22 um,
# inside a 2.16 um margin. The utilization is a result of that outline, and
# the target is the figure derived from the synthesis of release 2.1.
export CORE_ROWS               = 586
export CORE_SITES              = 4390
export CORE_EDGE_SPACE         = 2.16
export CORE_TARGET_UTILIZATION = 0.567

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

# Signals on M1 to M7, supply alone on M8 and M9
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Macros, taps and supply grid
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export TAPCELL_TCL      = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_swap.tcl

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export FLOW_CHECKS_TCL       = $(FLOW_DIR)/flow_checks.tcl
export FLOW_DIR_SQF          = $(FLOW_DIR)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk and the tree settings are set in the hooks. Timing is repaired
# after the constraints are read again on the built tree, so the stock repair
# of the step is skipped.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(REPO_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE         = $(REPO_DIR)/constraints/shift.sdc

# Hold is repaired at both corners with a margin, in ps, on top of the 8 ps
# hold uncertainty. After detailed routing it is repaired once more on
# extracted wires. The sign-off extraction gave one port path 3.3 ps less
# hold than the router's own, so the routed margin is the placement one.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0
export ROUTED_HOLD_MARGIN = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# ASAP7 has no antenna rules, so the router's antenna repair has nothing to do.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The SRAM release ships abstracts only, so the macros stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
