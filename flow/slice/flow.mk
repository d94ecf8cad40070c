SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_PROJECT := $(abspath $(SLICE_FLOW_DIR)/../..)
SLICE_COMMON_DIR := $(SLICE_PROJECT)/flow/common

# INPUTS
SLICE_WORK ?= $(SLICE_PROJECT)/build/slice
SLICE_NETLIST ?= $(SLICE_PROJECT)/build/synth/wdec_slice/synth.v
SLICE_SDC ?= $(SLICE_PROJECT)/constraints/slice/func.sdc
SLICE_THREADS := 6

# The project's Makefile builds the netlist by this target. Leave it empty
# for a netlist made elsewhere.
SLICE_NETLIST_TARGET ?= synth-slice
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD ?= openroad

SLICE_RESULTS = $(SLICE_WORK)/results/asap7/wdec_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/wdec_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_PLACED_DEF = $(SLICE_WORK)/placed.def

# Stage whose database the abstract is taken from: 2_floorplan, 3_place,
# 4_cts, 5_route or 6_final.
SLICE_VIEW_STAGE ?= 6_final

SLICE_ORFS = $(MAKE) --no-print-directory -C $(SLICE_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW_DIR)/config.mk WORK_HOME=$(SLICE_WORK) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) SLICE_WORK=$(SLICE_WORK)

# STAGE INPUTS
SLICE_INPUTS_floorplan = $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOW_DIR)/config.mk \
  $(wildcard $(SLICE_COMMON_DIR)/*.tcl) \
  $(addprefix $(SLICE_FLOW_DIR)/,outline.tcl scan_swap.tcl pins.tcl macros.tcl pdn.tcl pdn_done.tcl keepouts.tcl)
SLICE_INPUTS_place = $(SLICE_STAMPS)/floorplan.inputs \
  $(addprefix $(SLICE_FLOW_DIR)/,scan_stitch.tcl guides.tcl guides_done.tcl report.tcl)
SLICE_INPUTS_cts = $(SLICE_STAMPS)/place.inputs $(wildcard $(SLICE_FLOW_DIR)/cts_*.tcl)
SLICE_INPUTS_route = $(SLICE_STAMPS)/cts.inputs $(SLICE_FLOW_DIR)/eco.tcl
SLICE_INPUTS_final = $(SLICE_STAMPS)/route.inputs $(SLICE_FLOW_DIR)/ir.tcl
SLICE_INPUTS_views = $(SLICE_FLOW_DIR)/abstract.tcl
SLICE_SETTINGS_floorplan = $(PNR) $(SLICE_DONT_USE) $(SLICE_THREADS)
SLICE_SETTINGS_views = $(SLICE_VIEW_STAGE)

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content, never on a touched date. Each
# stamp also hashes the one of the stage before, and the settings given.
define slice_stamp
	@mkdir -p $(SLICE_STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: slice-stamp-force
slice-stamp-force:

$(SLICE_STAMPS)/%.inputs: slice-stamp-force
	$(call slice_stamp,$(SLICE_INPUTS_$*),$(SLICE_SETTINGS_$*))

$(SLICE_STAMPS)/floorplan.inputs: | $(SLICE_NETLIST_TARGET)

.PHONY: slice-check-tools
slice-check-tools:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@test -f $(SLICE_NETLIST) || { echo "No netlist at $(SLICE_NETLIST)"; exit 1; }
	@test -f $(SLICE_SDC) || { echo "No constraints at $(SLICE_SDC)"; exit 1; }

# STAGE REPORTS
# Slack, worst paths and utilization of one stage, one corner a session.
slice_report = $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=report_$(1)_$(2) \
  SLICE_REPORT_STAGE=$(1) SLICE_REPORT_CORNER=$(2)

# STAGES
$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/floorplan.inputs | slice-check-tools
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan
	touch $@

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/floorplan.done $(SLICE_STAMPS)/place.inputs
	$(SLICE_ORFS) do-place
	$(call slice_report,3_place,slow) SLICE_PLACED_DEF=$(SLICE_PLACED_DEF)
	touch $@

$(SLICE_STAMPS)/cts.done: $(SLICE_STAMPS)/place.done $(SLICE_STAMPS)/cts.inputs
	$(SLICE_ORFS) do-cts
	$(call slice_report,4_cts,slow)
	$(call slice_report,4_cts,fast)
	touch $@

# Detailed routing starts only from a global route without overflow, also
# after the repairs at global route. SLICE_ROUTE_OVERFLOW=allow lets a trial
# go on past it, and so does a row wdec_slice_flow_overflow in
# signoff/pending, which keeps a known overflow open. A routed setup miss
# gets one round of repair on the extracted wires (eco.tcl).
$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/cts.done $(SLICE_STAMPS)/route.inputs
	rm -f $(SLICE_REPORTS)/congestion*.rpt
	$(SLICE_ORFS) do-5_1_grt
	@if grep -l "congestion:" $(addprefix $(SLICE_REPORTS)/,congestion.rpt congestion_post_*.rpt) 2>/dev/null; then \
	  echo "Global route overflows in the reports above."; \
	  [ "$(SLICE_ROUTE_OVERFLOW)" = allow ] || grep -q "^wdec_slice_flow_overflow " $(SLICE_PROJECT)/signoff/pending; fi
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call slice_report,5_route,slow)
	$(call slice_report,5_route,fast)
	rm -f $(SLICE_RESULTS)/5_4_eco.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	if [ -f $(SLICE_RESULTS)/5_4_eco.odb ]; then \
	  cp $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_RESULTS)/5_route.odb && \
	  cp $(SLICE_RESULTS)/5_4_eco.sdc $(SLICE_RESULTS)/5_route.sdc && \
	  $(call slice_report,5_route,slow) && $(call slice_report,5_route,fast); fi
	touch $@

# The final layout is extracted by OpenROAD from its DEF
# (flow/common/extract.tcl), as the sign-off's timing extracts it, into
# final.spef, which the timing views and the flat checks read.
SLICE_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
SLICE_EXTRACT_LEFS = $(SLICE_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SLICE_PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_128x64 fakeram7_256x32,$(SLICE_PLATFORM_LEF)/$(sram).lef)

$(SLICE_STAMPS)/final.done: $(SLICE_STAMPS)/route.done $(SLICE_STAMPS)/final.inputs
	$(SLICE_ORFS) do-finish do-gds
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_WORK)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds
	EXTRACT_UNITS_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
	  EXTRACT_LEFS="$(SLICE_EXTRACT_LEFS)" EXTRACT_DEF=$(SLICE_WORK)/final.def EXTRACT_SPEF=$(SLICE_WORK)/final.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 $(SLICE_COMMON_DIR)/extract.tcl \
	  > $(SLICE_WORK)/logs/asap7/wdec_slice/base/6_final_extract.log 2>&1
	touch $@

.PHONY: slice-floorplan slice-place slice-cts slice-route slice-final slice-views slice-picture
slice-floorplan: $(SLICE_STAMPS)/floorplan.done
slice-place: $(SLICE_STAMPS)/place.done
slice-cts: $(SLICE_STAMPS)/cts.done
slice-route: $(SLICE_STAMPS)/route.done
slice-final: $(SLICE_STAMPS)/final.done

# ABSTRACT FOR THE TOP
# One session for the LEF and one for each corner's timing view, because a
# session with several corners gives every view the slow clock-to-output.
slice_stage_2_floorplan = floorplan
slice_stage_3_place = place
slice_stage_4_cts = cts
slice_stage_5_route = route
slice_stage_6_final = final

$(SLICE_STAMPS)/views.done: $(SLICE_STAMPS)/$(slice_stage_$(SLICE_VIEW_STAGE)).done $(SLICE_STAMPS)/views.inputs
	mkdir -p $(SLICE_VIEWS)
	for corner in lef slow fast typical; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) SLICE_VIEW_CORNER=$$corner SLICE_VIEWS=$(SLICE_VIEWS) \
	    $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),SLICE_VIEW_SPEF=$(SLICE_WORK)/final.spef) || exit 1; \
	done
	echo "$(SLICE_VIEW_STAGE)" > $(SLICE_VIEWS)/STAGE
	touch $@

slice-views: $(SLICE_STAMPS)/views.done

# PICTURE
# The router's database is not readable by the open tool, so the pictures are
# drawn from the placed and the final DEF.
$(SLICE_WORK)/slice_placed.png: $(SLICE_STAMPS)/place.done $(SLICE_FLOW_DIR)/picture.tcl
	$(SLICE_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(SLICE_FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=picture \
	  SLICE_PLACED_DEF=$(SLICE_PLACED_DEF) SLICE_PICTURE=$@ QT_QPA_PLATFORM=offscreen

$(SLICE_WORK)/slice_routed.png: $(SLICE_STAMPS)/final.done $(SLICE_FLOW_DIR)/picture.tcl
	$(SLICE_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(SLICE_FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=picture_routed \
	  SLICE_PLACED_DEF=$(SLICE_WORK)/final.def SLICE_PICTURE=$@ QT_QPA_PLATFORM=offscreen

slice-picture: $(SLICE_WORK)/slice_placed.png $(SLICE_WORK)/slice_routed.png

# IR FEED POINTS
# The stacks of the grid, for the sign-off configuration of the slice.
$(SLICE_WORK)/stack_sources.toml: $(SLICE_STAMPS)/views.done $(SLICE_COMMON_DIR)/stack_grid.tcl $(SLICE_FLOW_DIR)/stack_sources.tcl
	tclsh $(SLICE_FLOW_DIR)/stack_sources.tcl $(SLICE_VIEWS)/wdec_slice.lef > $@

.PHONY: slice-stack-sources
slice-stack-sources: $(SLICE_WORK)/stack_sources.toml

# PIN ACCESS
# Two slices on a small die, placed as the top places them, and every signal
# pin of the abstract must get an access point from the router.
SLICE_ACCESS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(SLICE_VIEWS)/wdec_slice.lef

.PHONY: slice-access
slice-access: $(SLICE_STAMPS)/views.done
	mkdir -p $(SLICE_WORK)/access
	cd $(SLICE_WORK)/access && SLICE_ACCESS_LEFS='$(SLICE_ACCESS_LEFS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR) -no_init -no_splash -exit -threads $(SLICE_THREADS) $(SLICE_FLOW_DIR)/access.tcl > access.log 2>&1 || \
	  { grep -m 3 "ERROR\|Error" access.log | cut -c 1-300; exit 1; }
	@grep FLW-0840 $(SLICE_WORK)/access/access.log

# COUPLING
# Every endpoint's slack on the routed slice, read as the top's are, with the
# slice's own constraints and net groups: plain, with the router's crosstalk
# terms, and with the extraction's couplings doubled for setup and dropped
# for hold. One session a mode and corner, setup at the slow corner and hold
# at the fast one. Two sessions at a time fit in 8 threads (make -j 2).
SLICE_COUPLING ?= $(SLICE_WORK)/coupling
SLICE_COUPLING_DB ?= $(SLICE_RESULTS)/5_route.odb
SLICE_COUPLING_SPEF_DIR ?= $(SLICE_WORK)/objects/asap7/wdec_slice/base
SLICE_COUPLING_LOGS = $(SLICE_COUPLING)/logs/asap7/wdec_slice/base
SLICE_COUPLING_THREADS := 4
SLICE_COUPLING_RUNS := func_slow func_fast shift_slow shift_fast
SLICE_COUPLING_GROUPS := $(SLICE_FLOW_DIR)/coupling_groups.tcl
SLICE_COUPLING_MACROS := fakeram7_128x64 fakeram7_256x32

slice_coupling_mode = $(word 1,$(subst _, ,$(1)))
slice_coupling_corner = $(word 2,$(subst _, ,$(1)))
slice_coupling_check = $(if $(filter slow,$(call slice_coupling_corner,$(1))),setup,hold)
slice_coupling_inputs = $(SLICE_COUPLING_DB) $(SLICE_COUPLING_SPEF_DIR)/5_route_$(call slice_coupling_corner,$(1)).spef \
  $(SLICE_PROJECT)/constraints/slice/$(call slice_coupling_mode,$(1)).sdc $(SLICE_COUPLING_GROUPS)
slice_coupling_tables = $(foreach run,$(SLICE_COUPLING_RUNS),$(run)_$(call slice_coupling_check,$(run)))

.PHONY: slice-coupling $(addprefix slice-coupling-,$(SLICE_COUPLING_RUNS))
slice-coupling: $(addprefix slice-coupling-,$(SLICE_COUPLING_RUNS))
	python3 $(SLICE_PROJECT)/scripts/coupling_summary.py --level slice --out $(SLICE_COUPLING)/summary.txt \
	  $(SLICE_COUPLING) $(slice_coupling_tables)
	python3 $(SLICE_PROJECT)/scripts/coupling_summary.py --level slice --out $(SLICE_COUPLING)/summary_bound.txt \
	  --against bound $(SLICE_COUPLING) $(slice_coupling_tables)

$(addprefix slice-coupling-,$(SLICE_COUPLING_RUNS)): slice-coupling-%:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@for file in $(call slice_coupling_inputs,$*); do test -f $$file || { echo "$@: missing $$file"; exit 1; }; done
	$(SLICE_ORFS) run WORK_HOME=$(SLICE_COUPLING) NUM_CORES=$(SLICE_COUPLING_THREADS) \
	  RUN_SCRIPT=$(TOOLS_DIR)/coupling_timing.tcl RUN_LOG_NAME_STEM=coupling_$* \
	  COUPLING_MODE=$(call slice_coupling_mode,$*) COUPLING_CORNER=$(call slice_coupling_corner,$*) \
	  COUPLING_DB='$(word 1,$(call slice_coupling_inputs,$*))' COUPLING_SPEF='$(word 2,$(call slice_coupling_inputs,$*))' \
	  COUPLING_SDC='$(word 3,$(call slice_coupling_inputs,$*))' COUPLING_OUT=$(SLICE_COUPLING) \
	  COUPLING_GROUPS=$(SLICE_COUPLING_GROUPS) COUPLING_MACROS='$(SLICE_COUPLING_MACROS)' \
	  > /dev/null || { tail -n 20 $(SLICE_COUPLING_LOGS)/coupling_$*.log; exit 1; }
	@grep "^coupling:" $(SLICE_COUPLING_LOGS)/coupling_$*.log
