TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)

# INPUTS
TOP_WORK ?= $(TOP_PROJECT)/build/top
TOP_NETLIST ?= $(TOP_PROJECT)/build/synth/wdec_top/synth.v
TOP_SDC ?= $(TOP_PROJECT)/constraints/top/func.sdc
TOP_SLICE_VIEWS ?= $(TOP_PROJECT)/build/slice/views
TOP_PLL_VIEWS ?= $(TOP_PROJECT)/views/pll
TOP_COMMON_DIR ?= $(TOP_PROJECT)/flow/common
TOP_STACK_GRID ?= $(TOP_COMMON_DIR)/stack_grid.tcl
TOP_SLICE_GDS ?= $(TOP_PROJECT)/build/slice/final.gds
TOP_THREADS := 6

TOP_RESULTS = $(TOP_WORK)/results/asap7/wdec_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_PLACED_DEF = $(TOP_WORK)/placed.def

TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  TOP_PLL_VIEWS=$(TOP_PLL_VIEWS) STACK_GRID_TCL=$(TOP_STACK_GRID) \
  SCAN_TCL_DIR=$(TOP_COMMON_DIR) TOP_PLACED_DEF=$(TOP_PLACED_DEF) TOP_SLICE_GDS=$(TOP_SLICE_GDS) \
  TOP_BUMPS=$(TOP_WORK)/bumps.toml TOP_PNR_SETTINGS=$(TOP_PNR_SETTINGS) \
  TOP_REPAIR_TIMING_ARGS='$(TOP_REPAIR_TIMING_ARGS)'

# STAGE INPUTS
TOP_VIEW_FILES = $(TOP_SLICE_VIEWS)/wdec_slice.lef $(TOP_SLICE_VIEWS)/wdec_slice_slow.lib \
  $(TOP_SLICE_VIEWS)/wdec_slice_fast.lib $(TOP_PLL_VIEWS)/npu_pll.lef \
  $(TOP_PLL_VIEWS)/npu_pll_ss.lib $(TOP_PLL_VIEWS)/npu_pll_ff.lib
TOP_INPUTS_floorplan = $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_STACK_GRID) $(TOP_PNR_SETTINGS) \
  $(wildcard $(TOP_COMMON_DIR)/scan*.tcl) $(TOP_FLOW_DIR)/config.mk \
  $(addprefix $(TOP_FLOW_DIR)/,plan.tcl outline.tcl floorplan.tcl pins.tcl tapcell.tcl pdn.tcl pdn_done.tcl)
TOP_INPUTS_place = $(addprefix $(TOP_FLOW_DIR)/,repeaters.tcl stations.tcl scan_stitch.tcl finish_place.tcl)
TOP_INPUTS_cts = $(addprefix $(TOP_FLOW_DIR)/,cts_setup.tcl cts_repair.tcl report.tcl)
TOP_INPUTS_route = $(TOP_FLOW_DIR)/config.mk $(TOP_FLOW_DIR)/grt_setup.tcl $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/shift_hold.tcl \
  $(TOP_FLOW_DIR)/routed_def.tcl $(TOP_FLOW_DIR)/report.tcl $(TOP_COMMON_DIR)/extract.tcl \
  $(TOP_PROJECT)/constraints/top/shift.sdc
TOP_INPUTS_final = $(TOP_FLOW_DIR)/layer_rc.tcl $(TOP_SLICE_GDS) $(TOP_COMMON_DIR)/extract.tcl

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# reruns on new content and never on a touched date.
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(1) < /dev/null > $@.new
	@echo "$(PNR) $(TOP_DONT_USE) $(TOP_THREADS) $(TOP_REPAIR_TIMING_ARGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-stamp-force
top-stamp-force:

$(TOP_STAMPS)/%.inputs: top-stamp-force
	$(call top_stamp,$(TOP_INPUTS_$*))

# STAGE REPORTS
# Slack, worst paths and clock latency of one stage, one corner a session.
top_report = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=report_$(1)_$(2) \
  TOP_REPORT_STAGE=$(1) TOP_REPORT_CORNER=$(2)

# STAGES
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.inputs
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.inputs
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.inputs
	$(TOP_ORFS) do-cts
	$(call top_report,4_cts,slow)
	$(call top_report,4_cts,fast)
	touch $@

# ROUTED EXTRACTION
# The routed top is extracted by OpenROAD from its DEF (flow/common/
# extract.tcl), as the sign-off's timing extracts it, before each pair of
# reports; the repairs read that extraction.
TOP_LOGS = $(TOP_WORK)/logs/asap7/wdec_top/base
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/wdec_top/base
TOP_UNITS_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
top_routed_reports = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/routed_def.tcl RUN_LOG_NAME_STEM=5_route_def && \
  EXTRACT_UNITS_LIB=$(TOP_UNITS_LIB) EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_DEF=$(TOP_RESULTS)/5_route.def \
  EXTRACT_SPEF=$(TOP_OBJECTS)/5_route.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  openroad -no_init -no_splash -exit -threads 1 $(TOP_COMMON_DIR)/extract.tcl > $(TOP_LOGS)/5_route_extract.log 2>&1 && \
  $(call top_report,5_route,slow) && $(call top_report,5_route,fast)

# A repair's database, if it wrote one, becomes the routed stage.
top_take_eco = if [ -f $(TOP_RESULTS)/5_4_eco.odb ]; then \
  cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb && \
  cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc && \
  $(top_routed_reports) && rm $(TOP_RESULTS)/5_4_eco.odb; fi

# SHIFT HOLD ROUNDS
# The shift-mode hold list is read (shift_hold.tcl) and repaired (eco.tcl)
# in up to three rounds, until no endpoint is under its margin; a fourth
# reading only tells what is left.
TOP_SHIFT_ROUNDS := 3

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/route.inputs
	rm -f $(TOP_RESULTS)/5_4_eco.odb $(TOP_WORK)/reports/asap7/wdec_top/base/5_4_eco_drc.rpt $(TOP_WORK)/shift_hold_*.txt
	$(TOP_ORFS) do-route
	$(top_routed_reports)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(top_take_eco)
	round=1; while :; do \
	  list=$(TOP_WORK)/shift_hold_$$round.txt; \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/shift_hold.tcl RUN_LOG_NAME_STEM=5_5_shift_hold_$$round \
	    TOP_SHIFT_HOLD=$$list || exit 1; \
	  if [ ! -s $$list ]; then echo "Shift hold: no endpoint under the margin after round $$((round - 1))."; break; fi; \
	  if [ $$round -gt $(TOP_SHIFT_ROUNDS) ]; then \
	    echo "Shift hold: $$(wc -l < $$list) endpoints under the margin after $(TOP_SHIFT_ROUNDS) rounds ($$list)."; break; fi; \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_shift_$$round \
	    TOP_SHIFT_HOLD=$$list || exit 1; \
	  $(top_take_eco) || exit 1; \
	  round=$$((round + 1)); \
	done
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.inputs
	$(TOP_ORFS) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	EXTRACT_UNITS_LIB=$(TOP_UNITS_LIB) EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_DEF=$(TOP_WORK)/final.def \
	  EXTRACT_SPEF=$(TOP_WORK)/final.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -no_init -no_splash -exit -threads 1 $(TOP_COMMON_DIR)/extract.tcl > $(TOP_LOGS)/6_final_extract.log 2>&1
	touch $@

.PHONY: top-floorplan top-place top-cts top-route top-final top-picture
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done

# PICTURE
TOP_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
TOP_LEFS = $(TOP_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_SLICE_VIEWS)/wdec_slice.lef $(TOP_PLL_VIEWS)/npu_pll.lef

$(TOP_WORK)/top_placed.png: $(TOP_STAMPS)/place.done $(TOP_FLOW_DIR)/picture.tcl
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen TOP_PICTURE_LEFS="$(TOP_LEFS)" \
	  TOP_PICTURE_DEF=$(TOP_PLACED_DEF) TOP_PICTURE=$@ \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/picture.tcl

$(TOP_WORK)/top_routed.png: $(TOP_STAMPS)/final.done $(TOP_FLOW_DIR)/picture.tcl
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen TOP_PICTURE_LEFS="$(TOP_LEFS)" \
	  TOP_PICTURE_DEF=$(TOP_WORK)/final.def TOP_PICTURE=$@ \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/picture.tcl

$(TOP_WORK)/spine_placed.png: $(TOP_STAMPS)/place.done $(TOP_FLOW_DIR)/picture.tcl
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen TOP_PICTURE_LEFS="$(TOP_LEFS)" \
	  TOP_PICTURE_DEF=$(TOP_PLACED_DEF) TOP_PICTURE=$@ TOP_PICTURE_SPINE=1 \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/picture.tcl

top-picture: $(TOP_WORK)/top_placed.png $(TOP_WORK)/top_routed.png $(TOP_WORK)/spine_placed.png

# FLOORPLAN CHECK
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_STAMPS)/place.done
	python3 $(TOP_PROJECT)/scripts/check_floorplan.py --def $(TOP_PLACED_DEF) \
	  --config $(TOP_FLOW_DIR)/config.mk --lef $(TOP_LEFS)

# LINK HOPS
# Every register-to-register hop of the links, from the stream input through
# the splitter and the link FIFOs and the edge stations to the slices' pins,
# centre to centre, as placed and as routed. The damaged copy moves link 3's
# lnk_valid station flop to the first site of the spine's rows at the west
# edge (LINK_HOP_WEST_X, in DEF units), and the check must fail on that flop.
# The limit is the specification's (section *Spine*, longest hop).
LINK_HOP_LIMIT ?= 400
LINK_HOP_WEST_X := 1080
TOP_LINK_HOPS = python3 $(TOP_PROJECT)/scripts/check_link_hops.py --lef $(TOP_LEFS) --limit $(LINK_HOP_LIMIT) --links 8
TOP_LINK_HOPS_DAMAGED = $(TOP_WORK)/link_hops_damaged

.PHONY: top-check-link-hops top-check-link-hops-routed top-check-link-hops-damaged
top-check-link-hops: $(TOP_STAMPS)/place.done
	$(TOP_LINK_HOPS) --def $(TOP_PLACED_DEF) --out $(TOP_WORK)/link_hops_placed.txt

top-check-link-hops-routed:
	@for file in $(TOP_WORK)/final.def $(TOP_LEFS); do test -f $$file || { echo "$@: missing $$file"; exit 1; }; done
	$(TOP_LINK_HOPS) --def $(TOP_WORK)/final.def --repeaters --out $(TOP_WORK)/link_hops_final.txt

top-check-link-hops-damaged: $(TOP_STAMPS)/place.done
	sed -E '0,/^(\s*- u_link_3\.u_station\.lnk_valid\S* \S+ .*\+ (PLACED|FIXED) \( )-?[0-9]+ /s//\1$(LINK_HOP_WEST_X) /' \
	  $(TOP_PLACED_DEF) > $(TOP_LINK_HOPS_DAMAGED).def
	@! cmp -s $(TOP_PLACED_DEF) $(TOP_LINK_HOPS_DAMAGED).def || { echo "$@: no station flop of link 3 was moved"; exit 1; }
	@if $(TOP_LINK_HOPS) --def $(TOP_LINK_HOPS_DAMAGED).def --out $(TOP_LINK_HOPS_DAMAGED).txt; then \
	  echo "$@: the check passed with a station flop of link 3 at the west end of the spine"; exit 1; \
	elif ! grep -Eq '^T3->slice +3 .*u_link_3\.u_station\.lnk_valid' $(TOP_LINK_HOPS_DAMAGED).txt; then \
	  echo "$@: the check failed, but its longest hop into slice 3 is not from the moved flop"; exit 1; \
	else echo "$@: failed as it must"; fi

# REPAIR BUFFER CENSUS
# Hold and slew buffers of the routed top by interface and by the step that
# put them in (scripts/buffer_census.tcl).
TOP_CENSUS = $(TOP_WORK)/census
.PHONY: top-buffer-census
top-buffer-census: $(TOP_STAMPS)/route.done
	@mkdir -p $(TOP_CENSUS)
	CENSUS_DB=$(TOP_RESULTS)/4_cts.odb CENSUS_NAMES=$(TOP_CENSUS)/tree.names \
	  $(PNR) -no_init -no_splash -exit $(TOP_PROJECT)/scripts/buffer_census.tcl > $(TOP_CENSUS)/tree.log 2>&1
	CENSUS_DB=$(TOP_RESULTS)/5_1_grt.odb CENSUS_NAMES=$(TOP_CENSUS)/global_route.names \
	  $(PNR) -no_init -no_splash -exit $(TOP_PROJECT)/scripts/buffer_census.tcl > $(TOP_CENSUS)/global_route.log 2>&1
	CENSUS_DB=$(TOP_RESULTS)/5_route.odb CENSUS_TREE=$(TOP_CENSUS)/tree.names \
	  CENSUS_GLOBAL=$(TOP_CENSUS)/global_route.names CENSUS_OUT=$(TOP_CENSUS)/census.txt \
	  $(PNR) -no_init -no_splash -exit $(TOP_PROJECT)/scripts/buffer_census.tcl > $(TOP_CENSUS)/census.log 2>&1
	cat $(TOP_CENSUS)/census.txt

# COUPLING
# Every endpoint's slack on the routed top, plain, with the router's
# crosstalk terms, and with the extraction's couplings doubled for setup and
# dropped for hold, one session a mode and corner: setup at the slow corner,
# hold at the fast one. Two sessions at a time fit in 8 threads (make -j 2).
TOP_COUPLING ?= $(TOP_WORK)/coupling
TOP_COUPLING_DB ?= $(TOP_RESULTS)/5_route.odb
TOP_COUPLING_SPEF_DIR ?= $(TOP_WORK)/objects/asap7/wdec_top/base
TOP_COUPLING_LOGS = $(TOP_COUPLING)/logs/asap7/wdec_top/base
TOP_COUPLING_THREADS := 4
TOP_COUPLING_RUNS := func_slow func_fast shift_slow shift_fast
TOP_COUPLING_GROUPS := $(TOP_FLOW_DIR)/coupling_groups.tcl
TOP_COUPLING_MACROS := wdec_slice npu_pll

top_coupling_mode = $(word 1,$(subst _, ,$(1)))
top_coupling_corner = $(word 2,$(subst _, ,$(1)))
top_coupling_check = $(if $(filter slow,$(call top_coupling_corner,$(1))),setup,hold)
top_coupling_inputs = $(TOP_COUPLING_DB) $(TOP_COUPLING_SPEF_DIR)/5_route_$(call top_coupling_corner,$(1)).spef \
  $(TOP_PROJECT)/constraints/top/$(call top_coupling_mode,$(1)).sdc $(TOP_COUPLING_GROUPS)

.PHONY: top-coupling $(addprefix top-coupling-,$(TOP_COUPLING_RUNS))
top-coupling: $(addprefix top-coupling-,$(TOP_COUPLING_RUNS))
	python3 $(TOP_PROJECT)/scripts/coupling_summary.py --out $(TOP_COUPLING)/summary.txt $(TOP_COUPLING) \
	  $(foreach run,$(TOP_COUPLING_RUNS),$(run)_$(call top_coupling_check,$(run)))
	python3 $(TOP_PROJECT)/scripts/coupling_summary.py --out $(TOP_COUPLING)/summary_bound.txt --against bound \
	  $(TOP_COUPLING) $(foreach run,$(TOP_COUPLING_RUNS),$(run)_$(call top_coupling_check,$(run)))

$(addprefix top-coupling-,$(TOP_COUPLING_RUNS)): top-coupling-%:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@for file in $(call top_coupling_inputs,$*); do test -f $$file || { echo "$@: missing $$file"; exit 1; }; done
	$(TOP_ORFS) run WORK_HOME=$(TOP_COUPLING) NUM_CORES=$(TOP_COUPLING_THREADS) \
	  RUN_SCRIPT=$(TOOLS_DIR)/coupling_timing.tcl RUN_LOG_NAME_STEM=coupling_$* \
	  COUPLING_MODE=$(call top_coupling_mode,$*) COUPLING_CORNER=$(call top_coupling_corner,$*) \
	  COUPLING_DB='$(word 1,$(call top_coupling_inputs,$*))' COUPLING_SPEF='$(word 2,$(call top_coupling_inputs,$*))' \
	  COUPLING_SDC='$(word 3,$(call top_coupling_inputs,$*))' COUPLING_OUT=$(TOP_COUPLING) \
	  COUPLING_GROUPS=$(TOP_COUPLING_GROUPS) COUPLING_MACROS='$(TOP_COUPLING_MACROS)' \
	  > /dev/null || { tail -n 20 $(TOP_COUPLING_LOGS)/coupling_$*.log; exit 1; }
	@grep "^coupling:" $(TOP_COUPLING_LOGS)/coupling_$*.log

# SLICE WIRES UNDER THE TOP
# The routed top with the slices' own wires on their two upper layers, each
# slice net a net of its own, extracted at each corner beside the top alone
# with the same settings. Every endpoint's slack is then read with the
# couplings doubled for setup and dropped for hold. One session at a time.
TOP_SLICE_COUPLING ?= $(TOP_WORK)/slice_coupling
TOP_SLICE_COUPLING_DEF ?= $(TOP_WORK)/final.def
TOP_SLICE_COUPLING_SLICE_DEF ?= $(TOP_PROJECT)/build/slice/final.def
TOP_SLICE_COUPLING_REFERENCE ?= $(TOP_COUPLING)
TOP_SLICE_COUPLING_LAYERS := M5 M6
TOP_SLICE_COUPLING_THREADS := 4
TOP_SLICE_COUPLING_RUNS := func_slow func_fast shift_slow shift_fast
TOP_SLICE_COUPLING_LOGS = $(TOP_SLICE_COUPLING)/logs/asap7/wdec_top/base
TOP_SLICE_COUPLING_LEFS = $(filter-out $(TOP_SLICE_VIEWS)/wdec_slice.lef,$(TOP_LEFS)) \
  $(TOP_SLICE_COUPLING)/wdec_slice.lef

# $(1): log name, then the session's own variables
top_slice_coupling_session = $(TOP_ORFS) run WORK_HOME=$(TOP_SLICE_COUPLING) NUM_CORES=$(TOP_SLICE_COUPLING_THREADS) \
  RUN_SCRIPT=$(TOOLS_DIR)/slice_coupling.tcl RUN_LOG_NAME_STEM=$(1) SLICE_COUPLING_OUT=$(TOP_SLICE_COUPLING) \
  $(2) > /dev/null || { tail -n 20 $(TOP_SLICE_COUPLING_LOGS)/$(1).log; exit 1; }

$(addprefix $(TOP_SLICE_COUPLING)/,top_slices.def wdec_slice.lef over_slices.tsv slice_ports.tsv) &: \
  $(TOP_SLICE_COUPLING_DEF) $(TOP_SLICE_COUPLING_SLICE_DEF) \
  $(TOP_SLICE_VIEWS)/wdec_slice.lef $(TOP_PROJECT)/scripts/slice_wires_def.py
	@mkdir -p $(@D)
	python3 $(TOP_PROJECT)/scripts/slice_wires_def.py --top-def $(TOP_SLICE_COUPLING_DEF) \
	  --slice-def $(TOP_SLICE_COUPLING_SLICE_DEF) --slice-lef $(TOP_SLICE_VIEWS)/wdec_slice.lef \
	  --layers $(TOP_SLICE_COUPLING_LAYERS) --out-def $(@D)/top_slices.def --out-lef $(@D)/wdec_slice.lef \
	  --out-nets $(@D)/over_slices.tsv --out-ports $(@D)/slice_ports.tsv

$(TOP_SLICE_COUPLING)/top_%.spef: $(TOP_SLICE_COUPLING_DEF) $(TOOLS_DIR)/slice_coupling.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(@D)
	$(call top_slice_coupling_session,extract_top_$*,SLICE_COUPLING_STEP=extract SLICE_COUPLING_CORNER=$* \
	  SLICE_COUPLING_LEFS='$(TOP_LEFS)' SLICE_COUPLING_DEF=$(TOP_SLICE_COUPLING_DEF) SLICE_COUPLING_SPEF=$@)
	@grep "^slice coupling:" $(TOP_SLICE_COUPLING_LOGS)/extract_top_$*.log

$(TOP_SLICE_COUPLING)/slices_%.spef: $(TOP_SLICE_COUPLING)/top_slices.def $(TOP_SLICE_COUPLING)/wdec_slice.lef \
  $(TOOLS_DIR)/slice_coupling.tcl
	$(call top_slice_coupling_session,extract_slices_$*,SLICE_COUPLING_STEP=extract SLICE_COUPLING_CORNER=$* \
	  SLICE_COUPLING_LEFS='$(TOP_SLICE_COUPLING_LEFS)' SLICE_COUPLING_DEF=$< SLICE_COUPLING_SPEF=$@)
	@grep "^slice coupling:" $(TOP_SLICE_COUPLING_LOGS)/extract_slices_$*.log

top_slice_coupling_corner = $(word 2,$(subst _, ,$(1)))
top_slice_coupling_spef = $(TOP_SLICE_COUPLING)/$(2)_$(call top_slice_coupling_corner,$(1)).spef

.PHONY: top-slice-coupling $(addprefix top-slice-coupling-,$(TOP_SLICE_COUPLING_RUNS))
top-slice-coupling: $(addprefix top-slice-coupling-,$(TOP_SLICE_COUPLING_RUNS)) \
  $(TOP_SLICE_COUPLING)/over_slices.tsv $(TOP_SLICE_COUPLING)/slice_ports.tsv
	python3 $(TOP_PROJECT)/scripts/slice_coupling_summary.py $(TOP_SLICE_COUPLING) \
	  $(foreach run,$(TOP_SLICE_COUPLING_RUNS),$(run)_$(call top_coupling_check,$(run))) \
	  --top-spef $(TOP_COUPLING_SPEF_DIR)/5_route_slow.spef --slices-spef $(TOP_SLICE_COUPLING)/slices_slow.spef \
	  $(if $(wildcard $(TOP_SLICE_COUPLING_REFERENCE)/*_bound.tsv),--reference $(TOP_SLICE_COUPLING_REFERENCE)) \
	  --out $(TOP_SLICE_COUPLING)/summary.txt

$(foreach run,$(TOP_SLICE_COUPLING_RUNS),$(eval top-slice-coupling-$(run): \
  $(call top_slice_coupling_spef,$(run),top) $(call top_slice_coupling_spef,$(run),slices)))

$(addprefix top-slice-coupling-,$(TOP_SLICE_COUPLING_RUNS)): top-slice-coupling-%:
	@for file in $(TOP_COUPLING_DB) $(TOP_COUPLING_SPEF_DIR)/5_route_$(call top_slice_coupling_corner,$*).spef \
	  $(TOP_PROJECT)/constraints/top/$(call top_coupling_mode,$*).sdc; do \
	  test -f $$file || { echo "$@: missing $$file"; exit 1; }; done
	$(call top_slice_coupling_session,timing_$*,SLICE_COUPLING_STEP=timing \
	  SLICE_COUPLING_MODE=$(call top_coupling_mode,$*) SLICE_COUPLING_CORNER=$(call top_slice_coupling_corner,$*) \
	  SLICE_COUPLING_DB=$(TOP_COUPLING_DB) SLICE_COUPLING_SDC=$(TOP_PROJECT)/constraints/top/$(call top_coupling_mode,$*).sdc \
	  SLICE_COUPLING_TOP_FLOW_SPEF=$(TOP_COUPLING_SPEF_DIR)/5_route_$(call top_slice_coupling_corner,$*).spef \
	  SLICE_COUPLING_TOP_SPEF=$(call top_slice_coupling_spef,$*,top) \
	  SLICE_COUPLING_SLICES_SPEF=$(call top_slice_coupling_spef,$*,slices))
	@grep "^slice coupling:" $(TOP_SLICE_COUPLING_LOGS)/timing_$*.log
