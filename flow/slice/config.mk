export SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_PROJECT := $(abspath $(SLICE_FLOW_DIR)/../..)
export SLICE_COMMON_DIR := $(SLICE_PROJECT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = wdec_slice
export DESIGN_NICKNAME = wdec_slice

# INPUTS
SLICE_NETLIST ?= $(SLICE_PROJECT)/build/synth/wdec_slice/synth.v
SLICE_SDC ?= $(SLICE_PROJECT)/constraints/slice/func.sdc
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)
export SLICE_SDC_FILE = $(SLICE_SDC)

# LIBRARIES AND CORNERS
# The threshold voltages must be those that synthesis mapped to.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SLICE_SRAMS = fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach sram,$(SLICE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SLICE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/pdn_done.tcl

# ROUTING LAYERS
# Signals stay on M1 to M6, and the M6 tracks kept free by keepouts.tcl are the top's.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
# Cells are packed to 82%, well above the 55% of the core that they fill at
# first, and one site is kept free on each side of every cell. Lower densities
# spread the netlist and lengthened the wires more than they relieved the
# routes: at 60% the wire demand at global route rose by 7% and its overflow
# by a third. Cells swell where global routes fill over 80% of their tracks,
# and guides.tcl thins out the crowded areas for global placement. The aim is
# set below what global routing allows, because the placer's estimate comes
# before the clock tree and the repair and hold buffers.
export PLACE_DENSITY = 0.82
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.80
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/guides.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/guides_done.tcl

# CLOCK TREE
# Timing is repaired in cts_repair.tcl, once the constraints see the tree.
# Hold is repaired to 10 ps (the kit's time unit is the ps), because hold
# inside a block reads some 5 ps worse in flat timing than alone.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Setup is repaired to 15 ps over the placement estimate, because the routed
# wires cost the prefix decoder loop 10 to 20 ps more than estimated.
export SETUP_SLACK_MARGIN = 15

# GLOBAL ROUTE
# Nets are routed by congestion alone. Routed by slack, the late nets took the
# short way through the crowded gcells and left half again as much overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 0

# FINAL REPORT
# The flow's own IR run would feed the grid over all its straps. ir.tcl feeds it
# at the top's via stacks instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)/ir.tcl
