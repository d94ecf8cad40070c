TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)

# TOOL COMMANDS
SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
# Settings of the router's own that the top's floorplan script sources.
TOP_PNR_SETTINGS := $(TOOLS_DIR)/top_router_settings.tcl
# Options of the router's own for the top's repairs at global route and after
# routing: hold repair pads only the ends that miss the margin.
TOP_REPAIR_TIMING_ARGS := -hold_missed_only
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS := 4

# SYNTHESIS INPUTS
# The package goes first. Both levels map to the same three threshold
# voltages, which the layout's platform settings must list too.
RTL_PACKAGE := rtl/lib/wdec_pkg.sv
RTL_LIB := $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/lib/*.sv)))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_SPINE := $(sort $(wildcard rtl/spine/*.sv))
SYNTH_VT := RVT LVT SLVT
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

SLICE_SYNTH_FILES := $(RTL_PACKAGE) $(RTL_LIB) $(RTL_SLICE)
SLICE_SYNTH_SDC := constraints/slice/func.sdc
SLICE_SYNTH_MACROS := $(ASAP7_LIB)/fakeram7_128x64.lib $(ASAP7_LIB)/fakeram7_256x32.lib

TOP_SYNTH_FILES := $(RTL_PACKAGE) $(RTL_LIB) $(RTL_SLICE) $(RTL_SPINE)
TOP_SYNTH_SDC := constraints/top/func.sdc
TOP_SYNTH_MACROS := views/pll/npu_pll_ss.lib
TOP_SYNTH_BLACKBOXES := wdec_slice

# Registers of at least this many bits that share an enable get a clock gate,
# 0 for none. The top stays ungated: its tree spans the die and holds the port
# registers of every interface to their mean arrival, and the equivalence
# checker proves the ungated top where it found no proof of the gated one.
SLICE_GATE_BITS := 16
TOP_GATE_BITS := 0

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and its settings, and is
# rewritten only when they change, so a step reruns on new content and never
# on a touched date.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: stamp-force
stamp-force:

# SYNTHESIS
# $(1): output folder, $(2): top, $(3): files, $(4): constraints,
# $(5): macro views, $(6): black boxes, $(7): parameters, $(8): gate bits
define synthesize
	@mkdir -p $(1)
	cd $(PROJECT_DIR) && \
	  SYNTH_TOP='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_MACRO_LIBS='$(5)' \
	  SYNTH_BLACKBOXES='$(6)' SYNTH_PARAMETERS='$(7)' SYNTH_GATE_BITS='$(8)' SYNTH_OUT='$(1)' \
	  SYNTH_VT='$(SYNTH_VT)' SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 || \
	  { tail -n 30 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log || true
endef

SLICE_SYNTH_DIR := build/synth/wdec_slice
TOP_SYNTH_DIR := build/synth/wdec_top

$(SLICE_SYNTH_DIR)/inputs.sha256: stamp-force
	$(call content_stamp,$(SLICE_SYNTH_FILES) $(SLICE_SYNTH_SDC) $(TOOLS_DIR)/synth.tcl,$(SYNTH_VT) $(SLICE_SYNTH_MACROS) $(SLICE_GATE_BITS) $(SYNTH) $(shell $(SYNTH) --version 2>/dev/null))

$(SLICE_SYNTH_DIR)/synth.v: $(SLICE_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SLICE_SYNTH_DIR),wdec_slice,$(SLICE_SYNTH_FILES),$(SLICE_SYNTH_SDC),$(SLICE_SYNTH_MACROS),,,$(SLICE_GATE_BITS))

$(TOP_SYNTH_DIR)/inputs.sha256: stamp-force
	$(call content_stamp,$(TOP_SYNTH_FILES) $(TOP_SYNTH_SDC) $(TOP_SYNTH_MACROS) $(TOOLS_DIR)/synth.tcl,$(SYNTH_VT) $(TOP_SYNTH_BLACKBOXES) $(TOP_GATE_BITS) $(SYNTH) $(shell $(SYNTH) --version 2>/dev/null))

$(TOP_SYNTH_DIR)/synth.v: $(TOP_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(TOP_SYNTH_DIR),wdec_top,$(TOP_SYNTH_FILES),$(TOP_SYNTH_SDC),$(TOP_SYNTH_MACROS),$(TOP_SYNTH_BLACKBOXES),,$(TOP_GATE_BITS))

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_SYNTH_DIR)/synth.v
synth-top: $(TOP_SYNTH_DIR)/synth.v

# Other lane counts, for size studies only: make synth-slice-lanes-6
build/synth/wdec_slice_lanes%/inputs.sha256: stamp-force
	$(call content_stamp,$(SLICE_SYNTH_FILES) $(SLICE_SYNTH_SDC) $(TOOLS_DIR)/synth.tcl,LANES=$* $(SYNTH_VT) $(SLICE_SYNTH_MACROS) $(SLICE_GATE_BITS) $(SYNTH))

build/synth/wdec_slice_lanes%/synth.v: build/synth/wdec_slice_lanes%/inputs.sha256
	$(call synthesize,build/synth/wdec_slice_lanes$*,wdec_slice,$(SLICE_SYNTH_FILES),$(SLICE_SYNTH_SDC),$(SLICE_SYNTH_MACROS),,LANES=$*,$(SLICE_GATE_BITS))

synth-slice-lanes-%: build/synth/wdec_slice_lanes%/synth.v
	@:

# EQUIVALENCE
# The checker proves a netlist against a word-level reference of the RTL,
# guided by the stages and hints that synthesis left. It refuses a path
# through a link and inputs in its working folder, so it runs in the real
# synthesis folder with the inputs below it.
EQUIV_THREADS := 4
EQUIV_WALL_SECONDS := 1500
SYNTH_STD_LIBS := $(foreach vt,$(SYNTH_VT),$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
comma := ,
quoted_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

SLICE_EQUIV_RESET :=
TOP_EQUIV_RESET := {rst_n: 0, apb_presetn: 0}

# A laid-out netlist has scan, which the RTL lacks. Its scan outputs are taken
# off both designs and the scan inputs are held in functional mode.
EQUIV_SCAN_CONSTANTS := {scan_en: 0, scan_mode: 0}
EQUIV_SCAN_OUTPUTS := scan_out

# $(1): synthesis folder, $(2): top, $(3): files, $(4): macro views,
# $(5): black boxes, $(6): clocks, $(7): work folder inside $(1),
# $(8): netlist inside $(1), $(9): resets as a map, $(10): scan if laid out
define equivalence
	@mkdir -p $(1)/$(7)
	$(SYNTH) ref --top $(2) $(addprefix --lib ,$(SYNTH_STD_LIBS) $(4)) $(addprefix --blackbox ,$(5)) \
	  $(if $(10),$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))) \
	  -o $(1)/$(7)/reference.v --findings $(1)/$(7)/findings.txt $(3) > $(1)/$(7)/reference.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['$(notdir $(1))/$(7)/reference.v', '$(notdir $(1))/$(7)/reference.v.boxes']"; \
	  echo "  - ['$(notdir $(1))/$(8)', '$(notdir $(1))/$(7)/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: $(call quoted_list,$(SYNTH_STD_LIBS) $(addprefix $(PROJECT_DIR)/,$(filter-out /%,$(4))) $(filter /%,$(4)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call quoted_list,$(6))"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  $(if $(9),echo "reset: $(9)"; echo "reset_cycles: 8";) \
	  $(if $(10),echo "constants: $(EQUIV_SCAN_CONSTANTS)";) \
	  echo "hints: ['$(notdir $(1))/hints']"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	  echo "report_json: $(notdir $(1))/$(7)/report.json"; \
	  echo "log_file: $(notdir $(1))/$(7)/equiv.log"; \
	} > $(1)/$(7)/job.yaml
	cd $(realpath $(dir $(1))) && $(EQUIV) --config $(notdir $(1))/$(7)/job.yaml > $(notdir $(1))/$(7)/run.log 2>&1 || \
	  { tail -n 12 $(notdir $(1))/$(7)/run.log; exit 1; }
	@tail -n 1 $(1)/$(7)/run.log
endef

# $(1): synthesis folder, $(2): DEF, $(3): macro LEFs
define netlist_from_layout
	@mkdir -p $(1)/equiv_layout
	EQUIV_DEF=$(2) EQUIV_MACRO_LEFS='$(3)' EQUIV_NETLIST=$(1)/equiv_layout/layout.v \
	  $(PNR) -no_init -no_splash -exit $(TOOLS_DIR)/netlist_from_def.tcl > $(1)/equiv_layout/netlist.log 2>&1 || \
	  { tail -n 5 $(1)/equiv_layout/netlist.log; exit 1; }
	python3 $(TOOLS_DIR)/strip_ports.py $(1)/equiv_layout/layout.v $(1)/equiv_layout/netlist.v $(EQUIV_SCAN_OUTPUTS)
endef

SLICE_EQUIV_DEF ?= build/slice/final.def
TOP_EQUIV_DEF ?= build/top/final.def
SLICE_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
TOP_MACRO_LEFS := views/pll/npu_pll.lef build/slice/views/wdec_slice.lef

.PHONY: equiv-slice equiv-top equiv-slice-layout equiv-top-layout
equiv-slice: $(SLICE_SYNTH_DIR)/synth.v
	$(call equivalence,$(SLICE_SYNTH_DIR),wdec_slice,$(SLICE_SYNTH_FILES),$(SLICE_SYNTH_MACROS),,clk,equiv,synth.v,$(SLICE_EQUIV_RESET),)

equiv-top: $(TOP_SYNTH_DIR)/synth.v
	$(call equivalence,$(TOP_SYNTH_DIR),wdec_top,$(TOP_SYNTH_FILES),$(TOP_SYNTH_MACROS),$(TOP_SYNTH_BLACKBOXES),apb_pclk pll_ref_clk scan_clk,equiv,synth.v,$(TOP_EQUIV_RESET),)

# The netlist of a laid-out level, read from its DEF
equiv-slice-layout: $(SLICE_SYNTH_DIR)/synth.v
	$(call netlist_from_layout,$(SLICE_SYNTH_DIR),$(SLICE_EQUIV_DEF),$(SLICE_MACRO_LEFS))
	$(call equivalence,$(SLICE_SYNTH_DIR),wdec_slice,$(SLICE_SYNTH_FILES),$(SLICE_SYNTH_MACROS),,clk,equiv_layout,equiv_layout/netlist.v,$(SLICE_EQUIV_RESET),scan)

equiv-top-layout: $(TOP_SYNTH_DIR)/synth.v
	$(call netlist_from_layout,$(TOP_SYNTH_DIR),$(TOP_EQUIV_DEF),$(TOP_MACRO_LEFS))
	$(call equivalence,$(TOP_SYNTH_DIR),wdec_top,$(TOP_SYNTH_FILES),$(TOP_SYNTH_MACROS),$(TOP_SYNTH_BLACKBOXES),apb_pclk pll_ref_clk scan_clk,equiv_layout,equiv_layout/netlist.v,$(TOP_EQUIV_RESET),scan)
