export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = wdec_top
export DESIGN_NICKNAME = wdec_top

# INPUTS
TOP_NETLIST ?= $(TOP_PROJECT)/build/synth/wdec_top/synth.v
TOP_SDC ?= $(TOP_PROJECT)/constraints/top/func.sdc
TOP_SLICE_VIEWS ?= $(TOP_PROJECT)/build/slice/views
TOP_PLL_VIEWS ?= $(TOP_PROJECT)/views/pll
export STACK_GRID_TCL ?= $(TOP_PROJECT)/flow/common/stack_grid.tcl
export SCAN_TCL_DIR ?= $(TOP_PROJECT)/flow/common

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export TOP_SDC_FILE = $(TOP_SDC)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/wdec_slice.lef $(TOP_PLL_VIEWS)/npu_pll.lef
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/wdec_slice_slow.lib $(TOP_PLL_VIEWS)/npu_pll_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/wdec_slice_slow.lib $(TOP_PLL_VIEWS)/npu_pll_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/wdec_slice_fast.lib $(TOP_PLL_VIEWS)/npu_pll_ff.lib
TOP_SLICE_GDS ?= $(TOP_PROJECT)/build/slice/final.gds
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
# The PLL and the slices' SRAMs have no layout of their own here: both are
# black boxes, taken as their LEF.
export GDS_ALLOW_EMPTY = (npu_pll|fakeram.*)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_done.tcl
export TOP_BUMPS ?= $(TOP_PROJECT)/build/top/bumps.toml
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ROUTING LAYERS
# Signals stay on M1 to M7. M8 and M9 carry the power grid and its bumps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/repeaters.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/finish_place.tcl
export TOP_PLACED_DEF ?= $(TOP_PROJECT)/build/top/placed.def

# CLOCK TREE
# Timing is repaired in cts_repair.tcl, once the slices hang on the tree and
# the constraints see it.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 10
# The specification's insertion limit, PLL output to any core flop, in ps.
export TOP_INSERTION_LIMIT = 650
export TOP_SLICE_SLOW_LIB = $(TOP_SLICE_VIEWS)/wdec_slice_slow.lib

# GLOBAL ROUTE
# Hold is repaired from here on, with the kit's delay cells.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_setup.tcl
export TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_PLL 0.7

# THREADS
export NUM_CORES = 6
