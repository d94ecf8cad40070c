SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
-include flow/slice/flow.mk
-include flow/top/flow.mk
-include flow/common/views.mk
include scripts/checks.mk
include scripts/integration_checks.mk

SIGNOFF := signoff
SIGNOFF_THREADS := 4
SIGNOFF_TOP_THREADS := 9
SLICE_CONFIG := signoff/wdec_slice.toml
TOP_CONFIG := signoff/wdec_top.toml

.PHONY: help
help:
	@echo "synth-slice synth-top    netlists in build/synth/"
	@echo "bench                    design and bench checks of both levels"
	@echo "early-slice early-top    constraint checks on the placed designs"
	@echo "early-synth              constraint checks on the synthesized netlists"
	@echo "equiv-slice equiv-top    synthesized netlists against the RTL"
	@echo "equiv-slice-layout equiv-top-layout    laid-out netlists against the RTL"
	@echo "signoff                  every level from RTL to GDS, then sign-off"
	@echo "own-checks               the project's own checks on both final layouts"
	@echo "views                    hand-off views of both levels in build/views/"
	@echo "ci                       what continuous integration runs"

# CONFIGURATIONS
.PHONY: validate
validate:
	$(SIGNOFF) validate $(SLICE_CONFIG)
	$(SIGNOFF) validate $(TOP_CONFIG)

# BENCH
# Each level writes to its own folder under build/signoff/. Mutants run since
# the first landing whose benches passed, coverage since the first routed top.
.PHONY: bench model-test
bench: validate
	$(SIGNOFF) run $(SLICE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/wdec_slice.bench
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/wdec_top.bench

PYTEST ?= /usr/bin/python3 -m pytest
model-test:
	$(PYTEST) -q -p no:cacheprovider model tests/scripts

# EARLY CONSTRAINT CHECKS
# On the placed DEF of each level, as CI places it. The layout reads the
# netlist without a make rule of its own, so synthesis comes first.
.PHONY: early-slice early-top early-synth
early-slice:
	$(MAKE) synth-slice
	$(MAKE) slice-place
	$(SIGNOFF) run $(SLICE_CONFIG) --early build/slice/placed.def -j $(SIGNOFF_THREADS) --out build/signoff/wdec_slice.early

early-top:
	$(MAKE) synth-top
	$(MAKE) top-place
	$(SIGNOFF) run $(TOP_CONFIG) --early build/top/placed.def -j $(SIGNOFF_THREADS) --out build/signoff/wdec_top.early

# LAYOUT GATES
# Router violations and negative slack of the last stage that CI ran fail
# unless signoff/pending lists them under the project's own keys.
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
.PHONY: gate-slice gate-top slice-check-floorplan
SLICE_REPORTS := build/slice/reports/asap7/wdec_slice/base
TOP_REPORTS := build/top/reports/asap7/wdec_top/base
# A post-route repair writes a router report of its own, which then counts.
gate_reports = $(if $(filter place,$(2)),$(1)/3_top_place.rpt,$(1)/5_route_slow.rpt $(1)/5_route_fast.rpt)
gate_drc = $(if $(filter route final,$(2)),$(wildcard $(1)/5_4_eco_drc.rpt))
gate-slice:
	python3 scripts/layout_gate.py --level wdec_slice --stage $(CI_SLICE_STAGE) \
	  --logs build/slice/logs/asap7/wdec_slice/base --pending signoff/pending \
	  --report $(SLICE_REPORTS)/5_route_slow.rpt $(SLICE_REPORTS)/5_route_fast.rpt \
	  --drc-report $(call gate_drc,$(SLICE_REPORTS),$(CI_SLICE_STAGE))

gate-top:
	python3 scripts/layout_gate.py --level wdec_top --stage $(CI_TOP_STAGE) \
	  --logs build/top/logs/asap7/wdec_top/base --pending signoff/pending \
	  --report $(call gate_reports,$(TOP_REPORTS),$(CI_TOP_STAGE)) \
	  --drc-report $(call gate_drc,$(TOP_REPORTS),$(CI_TOP_STAGE))

# LAYOUT CHECKS OF THE SIGN-OFF
# On the final layout of each level: legal placement, supplies joined, nets
# routed without opens or shorts, and the committed power sources equal to
# those that the layout gives. A run with --only is no sign-off, and each
# writes to a folder of its own.
.PHONY: layout-checks-slice layout-checks-top
layout-checks-slice: slice-stack-sources
	$(SIGNOFF) run $(SLICE_CONFIG) --only rebuilt,placement,grid,routing -j $(SIGNOFF_THREADS) --out build/signoff/wdec_slice.layout

layout-checks-top:
	$(SIGNOFF) run $(TOP_CONFIG) --only rebuilt,placement,grid,routing -j $(SIGNOFF_THREADS) --out build/signoff/wdec_top.layout

SLICE_CHECK_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram7_128x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef
slice-check-floorplan:
	python3 scripts/check_floorplan.py --def build/slice/placed.def --config flow/slice/config.mk \
	  --lef $(SLICE_CHECK_LEFS)

early-synth: synth-slice synth-top
	$(SIGNOFF) run $(SLICE_CONFIG) --early $(SLICE_SYNTH_DIR)/synth.v -j $(SIGNOFF_THREADS)
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP_SYNTH_DIR)/synth.v -j $(SIGNOFF_THREADS)

# SIGN-OFF
# The slice is signed off while the top is laid out on its views, and the
# top's run follows, since it needs the slice's verdict on the same GDS. The
# own checks, both levels' coupling readings (the top's also with the slices'
# wires beside its own), the top's drop with the slices' current at their
# stacks, and the hand-off views come last. Both whole runs
# go to their default folders and write their figures to runs/signoff.csv.
.PHONY: signoff
signoff: validate
	$(MAKE) synth-slice
	$(MAKE) slice-final
	$(MAKE) slice-views
	$(MAKE) slice-stack-sources
	$(MAKE) synth-top
	@mkdir -p build/signoff
	@$(SIGNOFF) run $(SLICE_CONFIG) -j $(SIGNOFF_THREADS) --record > build/signoff/wdec_slice.log 2>&1 & slice=$$!; \
	$(MAKE) top-final || exit 1; \
	wait $$slice; status=$$?; tail -n 3 build/signoff/wdec_slice.log; exit $$status
	$(SIGNOFF) run $(TOP_CONFIG) -j $(SIGNOFF_TOP_THREADS) --record
	$(MAKE) own-checks
	$(MAKE) -j 2 slice-coupling
	$(MAKE) -j 2 top-coupling
	$(MAKE) top-slice-coupling
	$(MAKE) check-ir-spread
	$(MAKE) check-ir-spread-damaged
	$(MAKE) views
	$(MAKE) views-check-slice-damaged
	$(MAKE) views-check-top-damaged

# OWN CHECKS
# What the sign-off command does not measure, on the final layouts of both
# levels: the threshold-voltage share, the slice's utilization, clock
# insertion and port-register spread flat, a scan shift through every chain,
# a four-state run after reset, and flat timing across the levels.
.PHONY: own-checks
own-checks:
	$(MAKE) check-vt
	$(MAKE) check-utilization
	$(MAKE) check-clocks
	$(MAKE) check-scan
	$(MAKE) check-fourstate
	$(MAKE) check-flat
	$(MAKE) check-pll
	$(MAKE) check-sram-pins
	$(MAKE) check-m4-deck
	$(MAKE) check-size
	$(MAKE) top-check-floorplan-routed
	$(MAKE) top-check-link-hops-routed

# CONTINUOUS INTEGRATION
# Both levels are laid out through detailed routing, and the netlist of each
# final DEF is proved equal to the RTL. The bench, coverage and mutants run
# beside the layouts, and each level's checks beside the next step, each job
# at its own pinned thread count; a job's log is in build/ci/.
CI_SLICE_STAGE ?= final
CI_TOP_STAGE ?= final
layout_def = $(if $(filter final,$(1)),final.def,placed.def)

.PHONY: ci ci-slice ci-slice-checks ci-top-checks
ci: model-test
	@mkdir -p build/ci
	@pass=1; \
	$(MAKE) bench > build/ci/bench.log 2>&1 & bench=$$!; \
	$(MAKE) synth-top > build/ci/synth_top.log 2>&1 & synth=$$!; \
	$(MAKE) ci-slice || exit 1; \
	$(MAKE) ci-slice-checks > build/ci/slice_checks.log 2>&1 & slice_checks=$$!; \
	wait $$synth || { tail -n 20 build/ci/synth_top.log; exit 1; }; \
	$(MAKE) top-$(CI_TOP_STAGE) || exit 1; \
	$(MAKE) ci-top-checks || pass=0; \
	for job in bench:$$bench slice_checks:$$slice_checks; do \
	  wait $${job#*:} || { echo "ci: $${job%%:*} failed"; tail -n 40 build/ci/$${job%%:*}.log; pass=0; }; \
	done; \
	test $$pass = 1
	@echo "ci: every step passed"

ci-slice:
	$(MAKE) synth-slice
	$(MAKE) slice-$(CI_SLICE_STAGE)
	$(MAKE) slice-views

ci-slice-checks:
	$(MAKE) early-slice
	$(MAKE) slice-check-floorplan
	$(MAKE) gate-slice
	$(MAKE) layout-checks-slice
	$(MAKE) equiv-slice-layout SLICE_EQUIV_DEF=build/slice/$(call layout_def,$(CI_SLICE_STAGE))
	$(MAKE) views-check-slice
	$(MAKE) views-check-slice-damaged

# The own checks run beside the top's sign-off checks and its equivalence.
ci-top-checks:
	$(MAKE) early-top
	$(MAKE) top-check-floorplan
	$(MAKE) top-check-link-hops
	$(MAKE) top-check-link-hops-damaged
	$(MAKE) gate-top
	@pass=1; \
	$(MAKE) layout-checks-top > build/ci/layout_checks_top.log 2>&1 & layout=$$!; \
	$(MAKE) equiv-top-layout TOP_EQUIV_DEF=build/top/$(call layout_def,$(CI_TOP_STAGE)) > build/ci/equiv_top.log 2>&1 & equiv=$$!; \
	$(MAKE) own-checks || pass=0; \
	for job in layout_checks_top:$$layout equiv_top:$$equiv; do \
	  wait $${job#*:} || { echo "ci: $${job%%:*} failed"; tail -n 40 build/ci/$${job%%:*}.log; pass=0; }; \
	done; \
	test $$pass = 1
