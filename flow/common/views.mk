VIEWS_COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_PROJECT := $(abspath $(VIEWS_COMMON_DIR)/../..)
VIEWS_DIR := $(VIEWS_PROJECT)/build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_SLICE := $(VIEWS_DIR)/wdec_slice
VIEWS_TOP := $(VIEWS_DIR)/wdec_top
VIEWS_THREADS := 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# The rules below name the stamps of both layout flows, so this file is read
# after them.
ifneq ($(filter views views-outputs,$(MAKECMDGOALS)),)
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
ifneq ($(filter views-outputs,$(MAKECMDGOALS)),)
ifneq ($(VIEWS_HELD_BY),views)
$(error Run make views, which holds the layout stamps, rather than views-outputs)
endif
endif

views-outputs: $(VIEWS_SLICE)/views.txt $(VIEWS_TOP)/views.txt
views-outputs: SLICE_THREADS := $(VIEWS_THREADS)
views-outputs: TOP_THREADS := $(VIEWS_THREADS)

# CONSTRAINTS
# Each mode's constraints are read on the final netlist and written out again
# by the timer, so that the view stands alone, with no file sourced.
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
	$(call views_slice_session,$*)

$(VIEWS_SLICE)/wdec_slice_%.sdc: $(SLICE_STAMPS)/final.done $(VIEWS_COMMON_DIR)/views.tcl $(VIEWS_PROJECT)/constraints/slice/%.sdc
	@mkdir -p $(@D)
	$(call views_slice_session,sdc,VIEWS_SDC=$(VIEWS_PROJECT)/constraints/slice/$*.sdc VIEWS_MODE=$*)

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
	$(call views_top_session,$(VIEWS_COMMON_DIR)/views.tcl,views_$*,VIEWS_TASK=$* VIEWS_FOLDER=$(@D))

# One session a corner: with several corners loaded, every view would get the
# slow corner's clock to output.
$(VIEWS_TOP)/wdec_top_%.lib: $(VIEWS_TOP)/wdec_top_%.spef $(TOP_STAMPS)/final.done $(TOP_FLOW_DIR)/abstract.tcl \
  $(TOP_SDC) $(VIEWS_TOP_MACRO_LIBS)
	$(call views_top_session,$(TOP_FLOW_DIR)/abstract.tcl,abstract_$*,TOP_VIEW_CORNER=$* TOP_VIEWS=$(@D))

$(VIEWS_TOP)/wdec_top_%.sdc: $(TOP_STAMPS)/final.done $(VIEWS_COMMON_DIR)/views.tcl $(VIEWS_PROJECT)/constraints/top/%.sdc
	@mkdir -p $(@D)
	$(call views_top_session,$(VIEWS_COMMON_DIR)/views.tcl,views_sdc_$*,VIEWS_TASK=sdc VIEWS_FOLDER=$(@D) \
	  VIEWS_SDC=$(VIEWS_PROJECT)/constraints/top/$*.sdc VIEWS_MODE=$*)

$(VIEWS_TOP)/views.txt: $(VIEWS_TOP_FILES)
	$(call views_manifest,$(VIEWS_TOP),$(VIEWS_TOP_FILES))
