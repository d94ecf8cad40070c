VIEWS_COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_PROJECT := $(abspath $(VIEWS_COMMON_DIR)/../..)
VIEWS_DIR := $(VIEWS_PROJECT)/build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_SLICE := $(VIEWS_DIR)/wdec_slice
VIEWS_TOP := $(VIEWS_DIR)/wdec_top
VIEWS_THREADS := 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# Goals that a sub-make with the layout stamps held builds
VIEWS_CHECK_GOALS := views-check-slice views-check-top views-check-slice-damaged views-check-top-damaged
VIEWS_HELD_GOALS := views-outputs $(addsuffix -held,$(VIEWS_CHECK_GOALS))

# The rules below name the stamps of both layout flows, so this file is read
# after them.
ifneq ($(filter views $(VIEWS_CHECK_GOALS) $(VIEWS_HELD_GOALS),$(MAKECMDGOALS)),)
ifeq ($(and $(SLICE_STAMPS),$(TOP_STAMPS)),)
$(error flow/common/views.mk must be included after flow/slice/flow.mk and flow/top/flow.mk)
endif
endif

# ENTRY
# The views are taken from the final layouts as they stand. The sub-make
# holds the stamps ahead of each final stage, so a final stamp that exists is
# never remade and the layout is never rerun from here.
VIEWS_HELD = $(SLICE_STAMPS)/route.done $(SLICE_STAMPS)/final.inputs \
  $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.inputs

.PHONY: views views-outputs
views:
	@test -f $(SLICE_STAMPS)/final.done || { echo "views: the slice has no final layout (make slice-final)"; exit 1; }
	@test -f $(TOP_STAMPS)/final.done || { echo "views: the top has no final layout (make top-final)"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o ,$(VIEWS_HELD)) views-outputs VIEWS_HELD_BY=views

# Called alone, the sub-make's goal would remake a stale layout.
ifneq ($(filter $(VIEWS_HELD_GOALS),$(MAKECMDGOALS)),)
ifneq ($(VIEWS_HELD_BY),views)
$(error Run make views or a views-check target, which hold the layout stamps, rather than $(filter $(VIEWS_HELD_GOALS),$(MAKECMDGOALS)))
endif
endif

views-outputs: $(VIEWS_SLICE)/views.txt $(VIEWS_TOP)/views.txt
$(VIEWS_HELD_GOALS): SLICE_THREADS := $(VIEWS_THREADS)
$(VIEWS_HELD_GOALS): TOP_THREADS := $(VIEWS_THREADS)

# CONSTRAINTS
# Each mode's constraints are read on the final netlist with the tree built
# and written out again by the router's timer, so that the view stands alone,
# with no file sourced and the reference register of every budget named.
views_sdc = $(foreach mode,$(VIEWS_MODES),$(2)/$(1)_$(mode).sdc)

# MANIFEST
# Every view must be there and hold something before the list is written.
define views_manifest
	@cd $(1) && for file in $(patsubst $(1)/%,%,$(2)); do \
	  test -s $$file || { echo "views: $(1)/$$file is missing or empty"; exit 1; }; \
	done
	@cd $(1) && { echo "# file, size in bytes, SHA-256"; for file in $(patsubst $(1)/%,%,$(2)); do \
	  printf '%-40s %12s %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	done; } > views.txt.new && mv views.txt.new views.txt
	@echo "views: $(words $(2)) files listed in $(1)/views.txt"
endef

# SLICE
VIEWS_SLICE_CONSTRAINTS := $(call views_sdc,wdec_slice,$(VIEWS_SLICE))
VIEWS_SLICE_ABSTRACT := $(addprefix $(VIEWS_SLICE)/,wdec_slice.lef $(foreach corner,$(VIEWS_CORNERS),wdec_slice_$(corner).lib))
VIEWS_SLICE_FILES := $(VIEWS_SLICE)/wdec_slice.gds $(VIEWS_SLICE_ABSTRACT) $(VIEWS_SLICE)/wdec_slice.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/wdec_slice_$(corner).spef) $(VIEWS_SLICE_CONSTRAINTS)

views_slice_session = $(SLICE_ORFS) run WORK_HOME=$(VIEWS_WORK)/wdec_slice RESULTS_DIR=$(SLICE_RESULTS) \
  RUN_SCRIPT=$(VIEWS_COMMON_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$(1) VIEWS_TASK=$(1) VIEWS_FOLDER=$(VIEWS_SLICE) $(2) || \
  { rm -f $@; exit 1; }

$(VIEWS_SLICE)/wdec_slice.gds: $(SLICE_STAMPS)/final.done
	@mkdir -p $(@D)
	cp $(SLICE_WORK)/final.gds $@

# The slice's own abstract, brought up to its final layout by the flow's rule.
$(VIEWS_SLICE_ABSTRACT): $(VIEWS_SLICE)/%: $(SLICE_STAMPS)/views.done
	@mkdir -p $(@D)
	@test "$$(cat $(SLICE_VIEWS)/STAGE)" = 6_final || { echo "views: the slice's abstract is not of its final layout"; exit 1; }
	cp $(SLICE_VIEWS)/$* $@

$(VIEWS_SLICE)/wdec_slice.v: $(SLICE_STAMPS)/final.done $(VIEWS_COMMON_DIR)/views.tcl
	@mkdir -p $(@D)
	$(call views_slice_session,netlist)

$(VIEWS_SLICE)/wdec_slice_%.spef: $(SLICE_STAMPS)/final.done $(VIEWS_COMMON_DIR)/views.tcl
	@mkdir -p $(@D)
	$(call views_slice_session,$*,VIEWS_FINAL_SPEF=$(SLICE_WORK)/final.spef)

$(VIEWS_SLICE)/wdec_slice_%.sdc: $(SLICE_STAMPS)/final.done $(VIEWS_COMMON_DIR)/views.tcl $(VIEWS_PROJECT)/constraints/slice/%.sdc \
  $(VIEWS_SLICE)/wdec_slice.v $(VIEWS_SLICE)/wdec_slice_slow.spef $(VIEWS_SLICE)/wdec_slice_fast.spef
	@mkdir -p $(@D)
	$(call views_slice_session,sdc_$*,VIEWS_TASK=sdc \
	  VIEWS_SDC=$(VIEWS_PROJECT)/constraints/slice/$*.sdc VIEWS_MODE=$*)

$(VIEWS_SLICE)/views.txt: $(VIEWS_SLICE_FILES)
	$(call views_manifest,$(VIEWS_SLICE),$(VIEWS_SLICE_FILES))

# TOP
VIEWS_TOP_CONSTRAINTS := $(call views_sdc,wdec_top,$(VIEWS_TOP))
VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP)/,wdec_top.gds wdec_top.lef wdec_top.v \
  $(foreach corner,$(VIEWS_CORNERS),wdec_top_$(corner).lib wdec_top_$(corner).spef)) $(VIEWS_TOP_CONSTRAINTS)
VIEWS_TOP_MACRO_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(TOP_SLICE_VIEWS)/wdec_slice_$(corner).lib) \
  $(foreach corner,ss tt ff,$(TOP_PLL_VIEWS)/npu_pll_$(corner).lib)

# The top's flow names no typical corner, so its libraries are given here.
views_top_session = $(TOP_ORFS) run WORK_HOME=$(VIEWS_WORK)/wdec_top RESULTS_DIR=$(TOP_RESULTS) \
  RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/wdec_slice_typical.lib $(TOP_PLL_VIEWS)/npu_pll_tt.lib' \
  $(3) || { rm -f $@; exit 1; }

$(VIEWS_TOP)/wdec_top.gds: $(TOP_STAMPS)/final.done
	@mkdir -p $(@D)
	cp $(TOP_WORK)/final.gds $@

$(VIEWS_TOP)/wdec_top.lef: $(TOP_STAMPS)/final.done $(TOP_FLOW_DIR)/abstract.tcl
	@mkdir -p $(@D)
	$(call views_top_session,$(TOP_FLOW_DIR)/abstract.tcl,abstract_lef,TOP_VIEW_CORNER=lef TOP_VIEWS=$(@D))

$(VIEWS_TOP)/wdec_top.v: $(TOP_STAMPS)/final.done $(VIEWS_COMMON_DIR)/views.tcl
	@mkdir -p $(@D)
	$(call views_top_session,$(VIEWS_COMMON_DIR)/views.tcl,views_netlist,VIEWS_TASK=netlist VIEWS_FOLDER=$(@D))

$(VIEWS_TOP)/wdec_top_%.spef: $(TOP_STAMPS)/final.done $(VIEWS_COMMON_DIR)/views.tcl
	@mkdir -p $(@D)
	$(call views_top_session,$(VIEWS_COMMON_DIR)/views.tcl,views_$*,VIEWS_TASK=$* VIEWS_FOLDER=$(@D) \
	  VIEWS_FINAL_SPEF=$(TOP_WORK)/final.spef)

# One session a corner: with several corners loaded, every view would get the
# slow corner's clock to output.
$(VIEWS_TOP)/wdec_top_%.lib: $(VIEWS_TOP)/wdec_top_%.spef $(TOP_STAMPS)/final.done $(TOP_FLOW_DIR)/abstract.tcl \
  $(TOP_SDC) $(VIEWS_TOP_MACRO_LIBS)
	$(call views_top_session,$(TOP_FLOW_DIR)/abstract.tcl,abstract_$*,TOP_VIEW_CORNER=$* TOP_VIEWS=$(@D))

$(VIEWS_TOP)/wdec_top_%.sdc: $(TOP_STAMPS)/final.done $(VIEWS_COMMON_DIR)/views.tcl $(VIEWS_PROJECT)/constraints/top/%.sdc \
  $(VIEWS_TOP)/wdec_top.v $(VIEWS_TOP)/wdec_top_slow.spef $(VIEWS_TOP)/wdec_top_fast.spef
	@mkdir -p $(@D)
	$(call views_top_session,$(VIEWS_COMMON_DIR)/views.tcl,views_sdc_$*,VIEWS_TASK=sdc \
	  VIEWS_FOLDER=$(@D) VIEWS_SDC=$(VIEWS_PROJECT)/constraints/top/$*.sdc VIEWS_MODE=$*)

$(VIEWS_TOP)/views.txt: $(VIEWS_TOP_FILES)
	$(call views_manifest,$(VIEWS_TOP),$(VIEWS_TOP_FILES))

# CONSTRAINT CHECK
# Each mode's view is read alone on the views' netlist and parasitics, in a
# fresh timer session with the slow and fast corners, and so are the
# project's constraints with the tree built. Setup is compared at the slow
# corner and hold at the fast one, port group by port group, and a
# difference over 1 ps fails. The open timer must read and link each view
# too, but its slack is not compared: it clocks no register behind a clock
# gate in shift.
VIEWS_CHECK_DIR := $(VIEWS_WORK)/sdc_check
VIEWS_TIMER ?= $(or $(PNR),openroad)
VIEWS_READER ?= sta
VIEWS_PYTHON ?= python3
VIEWS_CHECK_SCRIPTS := $(VIEWS_PROJECT)/scripts/check_view_sdc.py $(VIEWS_PROJECT)/scripts/check_view_sdc.tcl
VIEWS_CASES := $(VIEWS_PROJECT)/tests/cases/view_sdc
VIEWS_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
views_kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(VIEWS_KIT_LIBS)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
VIEWS_SRAM_LIBS := $(VIEWS_KIT_LIBS)/fakeram7_128x64.lib $(VIEWS_KIT_LIBS)/fakeram7_256x32.lib

# OpenROAD links a design only on a technology, so the fallback timer needs
# the abstracts too.
VIEWS_KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
VIEWS_KIT_LEFS := $(VIEWS_KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(VIEWS_KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VIEWS_wdec_slice_LEFS := $(VIEWS_KIT_LEFS) $(VIEWS_KIT_LEF_DIR)/fakeram7_128x64.lef $(VIEWS_KIT_LEF_DIR)/fakeram7_256x32.lef
VIEWS_wdec_top_LEFS := $(VIEWS_KIT_LEFS) $(VIEWS_SLICE)/wdec_slice.lef $(TOP_PLL_VIEWS)/npu_pll.lef
VIEWS_wdec_slice_LIBS_slow := $(call views_kit_libs,SS) $(VIEWS_SRAM_LIBS)
VIEWS_wdec_slice_LIBS_fast := $(call views_kit_libs,FF) $(VIEWS_SRAM_LIBS)
VIEWS_wdec_top_LIBS_slow := $(call views_kit_libs,SS) $(VIEWS_SLICE)/wdec_slice_slow.lib $(TOP_PLL_VIEWS)/npu_pll_ss.lib
VIEWS_wdec_top_LIBS_fast := $(call views_kit_libs,FF) $(VIEWS_SLICE)/wdec_slice_fast.lib $(TOP_PLL_VIEWS)/npu_pll_ff.lib
VIEWS_wdec_slice_FOLDER := $(VIEWS_SLICE)
VIEWS_wdec_top_FOLDER := $(VIEWS_TOP)
VIEWS_wdec_slice_CONSTRAINTS := $(VIEWS_PROJECT)/constraints/slice
VIEWS_wdec_top_CONSTRAINTS := $(VIEWS_PROJECT)/constraints/top

# $(1): level, $(2): mode, $(3): constraints of the view, $(4): further options
views_check = $(VIEWS_PYTHON) $(VIEWS_PROJECT)/scripts/check_view_sdc.py --level $(1) --mode $(2) \
  --netlist $(VIEWS_$(1)_FOLDER)/$(1).v $(addprefix --lef ,$(VIEWS_$(1)_LEFS)) --project-sdc $(VIEWS_$(1)_CONSTRAINTS)/$(2).sdc $(addprefix --view-sdc ,$(3)) \
  --setup-corner slow $(VIEWS_$(1)_FOLDER)/$(1)_slow.spef $(VIEWS_$(1)_LIBS_slow) \
  --hold-corner fast $(VIEWS_$(1)_FOLDER)/$(1)_fast.spef $(VIEWS_$(1)_LIBS_fast) \
  --jobs $(VIEWS_THREADS) --timer $(VIEWS_TIMER) --reader $(VIEWS_READER) $(4)

# The table of each level and mode is kept only when the check passes.
VIEWS_SLICE_CHECKS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_DIR)/wdec_slice_$(mode).txt)
VIEWS_TOP_CHECKS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_DIR)/wdec_top_$(mode).txt)
views-outputs: $(VIEWS_SLICE_CHECKS) $(VIEWS_TOP_CHECKS)

views_check_inputs = $(VIEWS_$(1)_FOLDER)/$(1)_$(2).sdc $(VIEWS_$(1)_FOLDER)/$(1).v \
  $(VIEWS_$(1)_FOLDER)/$(1)_slow.spef $(VIEWS_$(1)_FOLDER)/$(1)_fast.spef $(VIEWS_$(1)_CONSTRAINTS)/$(2).sdc \
  $(VIEWS_$(1)_LIBS_slow) $(VIEWS_$(1)_LIBS_fast) $(VIEWS_$(1)_LEFS) $(VIEWS_CHECK_SCRIPTS)

define views_check_table
	@mkdir -p $(@D)
	@$(call views_check,$(1),$(2),$(VIEWS_$(1)_FOLDER)/$(1)_$(2).sdc,--work $(VIEWS_CHECK_DIR)/$(1)_$(2)) > $@.new; \
	  status=$$?; cat $@.new; if [ $$status = 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi
endef

$(VIEWS_SLICE_CHECKS): $(VIEWS_CHECK_DIR)/wdec_slice_%.txt: $(call views_check_inputs,wdec_slice,%)
	$(call views_check_table,wdec_slice,$*)

$(VIEWS_TOP_CHECKS): $(VIEWS_CHECK_DIR)/wdec_top_%.txt: $(call views_check_inputs,wdec_top,%)
	$(call views_check_table,wdec_top,$*)

# Damaged views: the functional view as release 1.0 wrote it, with no
# reference pins, and the view just written with its reference pins taken
# off. Both must be found at fault; a check that cannot run fails here too.
views_check_damaged = @$(call views_check,$(1),func,$(VIEWS_$(1)_FOLDER)/$(1)_func.sdc $(VIEWS_CASES)/$(1)_func.sdc.gz, \
  --work $(VIEWS_CHECK_DIR)/$(1)_damaged --strip-references --expect-fault)

.PHONY: $(VIEWS_CHECK_GOALS) $(addsuffix -held,$(VIEWS_CHECK_GOALS))
views-check-slice views-check-slice-damaged:
	@test -f $(SLICE_STAMPS)/final.done || { echo "$@: the slice has no final layout (make slice-final)"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o ,$(VIEWS_HELD)) $@-held VIEWS_HELD_BY=views

views-check-top views-check-top-damaged:
	@test -f $(SLICE_STAMPS)/final.done || { echo "$@: the slice has no final layout (make slice-final)"; exit 1; }
	@test -f $(TOP_STAMPS)/final.done || { echo "$@: the top has no final layout (make top-final)"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o ,$(VIEWS_HELD)) $@-held VIEWS_HELD_BY=views

views-check-slice-held: $(VIEWS_SLICE_CHECKS)
views-check-top-held: $(VIEWS_TOP_CHECKS)

views-check-slice-damaged-held: $(call views_check_inputs,wdec_slice,func) $(VIEWS_CASES)/wdec_slice_func.sdc.gz
	$(call views_check_damaged,wdec_slice)

views-check-top-damaged-held: $(call views_check_inputs,wdec_top,func) $(VIEWS_CASES)/wdec_top_func.sdc.gz
	$(call views_check_damaged,wdec_top)
