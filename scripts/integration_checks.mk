INTEGRATION_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
INTEGRATION_PROJECT := $(abspath $(INTEGRATION_DIR)/..)
INTEGRATION_BUILD := $(INTEGRATION_PROJECT)/build/integration_checks
INTEGRATION_PYTHON ?= python3

# KIT
INTEGRATION_ASAP7 := $(FLOW_HOME)/platforms/asap7
INTEGRATION_TECH_LEF := $(INTEGRATION_ASAP7)/lef/asap7_tech_1x_201209.lef
INTEGRATION_CELL_LEFS := $(foreach vt,R L SL,$(INTEGRATION_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
INTEGRATION_SRAM_LEFS := $(INTEGRATION_ASAP7)/lef/fakeram7_128x64.lef $(INTEGRATION_ASAP7)/lef/fakeram7_256x32.lef
INTEGRATION_SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(INTEGRATION_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(INTEGRATION_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(INTEGRATION_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(INTEGRATION_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(INTEGRATION_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# DESIGN
INTEGRATION_TOP_DEF ?= $(INTEGRATION_PROJECT)/build/top/final.def
INTEGRATION_TOP_SPEF ?= $(INTEGRATION_PROJECT)/build/top/final.spef
INTEGRATION_TOP_NETLIST ?= $(INTEGRATION_PROJECT)/build/synth/wdec_top/synth.v
INTEGRATION_SLICE_DEF ?= $(INTEGRATION_PROJECT)/build/slice/final.def
INTEGRATION_SLICE_NETLIST ?= $(INTEGRATION_PROJECT)/build/synth/wdec_slice/synth.v
INTEGRATION_SLICE_LEF ?= $(INTEGRATION_PROJECT)/build/slice/views/wdec_slice.lef
INTEGRATION_PLL_VIEWS := $(INTEGRATION_PROJECT)/views/pll
INTEGRATION_PLL_LIBS := $(foreach corner,ss tt ff,$(INTEGRATION_PLL_VIEWS)/npu_pll_$(corner).lib)
INTEGRATION_SOURCES := $(INTEGRATION_PROJECT)/signoff/wdec_top.power.toml
INTEGRATION_CLOCK_SCRIPTS := $(wildcard $(INTEGRATION_PROJECT)/flow/*/cts_*.tcl)

integration_inputs = @for file in $(1); do test -f $$file || { echo "$@: missing $$file"; exit 1; }; done

.PHONY: check-pll check-size top-check-floorplan-routed

# PLL SUPPLY AND CLOCK LOAD
PLL_CHECK_INPUTS := $(INTEGRATION_TOP_DEF) $(INTEGRATION_TECH_LEF) $(INTEGRATION_PLL_VIEWS)/npu_pll.lef \
  $(INTEGRATION_SOURCES) $(INTEGRATION_PLL_LIBS) $(INTEGRATION_TOP_SPEF) $(INTEGRATION_SLOW_LIBS)
check-pll:
	$(call integration_inputs,$(PLL_CHECK_INPUTS))
	@mkdir -p $(INTEGRATION_BUILD)
	$(INTEGRATION_PYTHON) $(INTEGRATION_DIR)/check_pll.py --def $(INTEGRATION_TOP_DEF) \
	  --lef $(INTEGRATION_TECH_LEF) $(INTEGRATION_PLL_VIEWS)/npu_pll.lef --sources $(INTEGRATION_SOURCES) \
	  --liberty $(INTEGRATION_PLL_LIBS) --spef $(INTEGRATION_TOP_SPEF) --lib $(INTEGRATION_SLOW_LIBS) \
	  > $(INTEGRATION_BUILD)/check_pll.log; \
	  status=$$?; cat $(INTEGRATION_BUILD)/check_pll.log; exit $$status

# CELLS AS PLACED
# The eight-slice total takes its slice count from the top's DEF.
SIZE_LEFS := $(INTEGRATION_TECH_LEF) $(INTEGRATION_CELL_LEFS) $(INTEGRATION_SRAM_LEFS) \
  $(INTEGRATION_SLICE_LEF) $(INTEGRATION_PLL_VIEWS)/npu_pll.lef
SIZE_INPUTS := $(SIZE_LEFS) $(INTEGRATION_SLOW_LIBS) $(INTEGRATION_SLICE_DEF) $(INTEGRATION_SLICE_NETLIST) \
  $(INTEGRATION_TOP_DEF) $(INTEGRATION_TOP_NETLIST) $(INTEGRATION_CLOCK_SCRIPTS)
check-size:
	$(call integration_inputs,$(SIZE_INPUTS))
	@test -n "$(INTEGRATION_CLOCK_SCRIPTS)" || { echo "$@: no clock scripts flow/*/cts_*.tcl"; exit 1; }
	@mkdir -p $(INTEGRATION_BUILD)
	$(INTEGRATION_PYTHON) $(INTEGRATION_DIR)/cell_count.py \
	  --level $(INTEGRATION_SLICE_DEF) $(INTEGRATION_SLICE_NETLIST) \
	  --level $(INTEGRATION_TOP_DEF) $(INTEGRATION_TOP_NETLIST) \
	  --lef $(SIZE_LEFS) --lib $(INTEGRATION_SLOW_LIBS) --clock-scripts $(INTEGRATION_CLOCK_SCRIPTS) \
	  > $(INTEGRATION_BUILD)/cell_count.log; \
	  status=$$?; cat $(INTEGRATION_BUILD)/cell_count.log; exit $$status

# ROUTED FLOORPLAN
# The floorplan checks again on the final top, with the PLL's routed checks.
ROUTED_FLOORPLAN_LEFS := $(INTEGRATION_TECH_LEF) $(INTEGRATION_CELL_LEFS) $(INTEGRATION_SLICE_LEF) \
  $(INTEGRATION_PLL_VIEWS)/npu_pll.lef
top-check-floorplan-routed:
	$(call integration_inputs,$(INTEGRATION_TOP_DEF) $(ROUTED_FLOORPLAN_LEFS) $(INTEGRATION_PROJECT)/flow/top/config.mk)
	@mkdir -p $(INTEGRATION_BUILD)
	$(INTEGRATION_PYTHON) $(INTEGRATION_DIR)/check_floorplan.py --def $(INTEGRATION_TOP_DEF) \
	  --config $(INTEGRATION_PROJECT)/flow/top/config.mk --lef $(ROUTED_FLOORPLAN_LEFS) --routed \
	  > $(INTEGRATION_BUILD)/check_floorplan_routed.log; \
	  status=$$?; cat $(INTEGRATION_BUILD)/check_floorplan_routed.log; exit $$status
