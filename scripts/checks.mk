CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_PROJECT := $(abspath $(CHECKS_DIR)/..)
CHECK_BUILD := $(CHECK_PROJECT)/build/checks
CHECK_PYTHON ?= python3
CHECK_THREADS := 3

# Sessions on layouts use OpenROAD's commands alone, so the router runs them
# where the tool make include names it, and OpenROAD otherwise.
CHECK_TIMER ?= $(or $(PNR),openroad)

# KIT
CHECK_ASAP7 := $(FLOW_HOME)/platforms/asap7
CHECK_KIT_LEFS := $(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEFS := $(CHECK_ASAP7)/lef/fakeram7_128x64.lef $(CHECK_ASAP7)/lef/fakeram7_256x32.lef
CHECK_SRAM_LIBS := $(CHECK_ASAP7)/lib/NLDM/fakeram7_128x64.lib $(CHECK_ASAP7)/lib/NLDM/fakeram7_256x32.lib
CHECK_SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CHECK_SRAM_MODELS := views/sram/fakeram7_128x64.sv views/sram/fakeram7_256x32.sv

# LAYOUTS
# Each check reads the final layout of its level. Another stage is given on
# make's command line, for example CHECK_TOP_DEF=build/top/placed.def.
CHECK_SLICE_DEF ?= build/slice/final.def
CHECK_SLICE_SPEF ?= build/slice/final.spef
CHECK_SLICE_LEF ?= build/slice/views/wdec_slice.lef
CHECK_SLICE_GDS ?= build/slice/final.gds
CHECK_TOP_DEF ?= build/top/final.def
CHECK_TOP_SPEF ?= build/top/final.spef
CHECK_PLL_LEF := views/pll/npu_pll.lef
CHECK_PLL_LIB := views/pll/npu_pll_ss.lib
CHECK_SLICE_NETLIST := $(CHECK_BUILD)/netlists/wdec_slice.v
CHECK_TOP_NETLIST := $(CHECK_BUILD)/netlists/wdec_top.v

check_inputs = @for file in $(1); do test -f $$file || { echo "$@: missing $$file"; exit 1; }; done

# $(1): DEF, $(2): LEFs, $(3): netlist
define def_netlist
	$(call check_inputs,$(1) $(2))
	@mkdir -p $(dir $(3))
	CHECK_LEFS='$(2)' CHECK_DEF=$(1) CHECK_NETLIST=$(3) \
	  $(CHECK_TIMER) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_DIR)/def_netlist.tcl > $(3).log 2>&1 || \
	  { tail -n 5 $(3).log; exit 1; }
endef

.PHONY: check-sram-pins check-metal-only check-m4-deck check-m4-deck-pins check-fourstate check-scan check-scan-slice check-scan-top check-vt check-utilization
.PHONY: check-clocks check-clocks-slice check-clocks-top check-netlist-slice check-netlist-top

# FOUR-STATE SIMULATION OF THE RTL
check-fourstate:
	scripts/fourstate/run.sh slice
	scripts/fourstate/run.sh top

# NETLISTS OF THE LAYOUTS
check-netlist-slice:
	$(call def_netlist,$(CHECK_SLICE_DEF),$(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS),$(CHECK_SLICE_NETLIST))

check-netlist-top:
	$(call def_netlist,$(CHECK_TOP_DEF),$(CHECK_KIT_LEFS) $(CHECK_SLICE_LEF) $(CHECK_PLL_LEF),$(CHECK_TOP_NETLIST))

# SCAN SHIFT
# Chain 4n+k of the top runs through chain k of slice n. The resets are held
# released, so that only scan_mode keeps the PLL in reset.
CHECK_SCAN = $(CHECK_PYTHON) scripts/scan_shift.py --hold rst_n=1 --hold apb_presetn=1 \
  $(addprefix --model ,$(CHECK_SRAM_MODELS))

check-scan: check-scan-slice check-scan-top

check-scan-slice: check-netlist-slice
	$(CHECK_SCAN) $(CHECK_SLICE_NETLIST) --top wdec_slice --chains 4 --clock clk --build $(CHECK_BUILD)/scan/slice

check-scan-top: check-netlist-slice check-netlist-top
	$(CHECK_SCAN) $(CHECK_TOP_NETLIST) --top wdec_top --block $(CHECK_SLICE_NETLIST) --chains 36 --block-chains 4 \
	  --clock scan_clk --model views/pll/npu_pll.sv --asserted npu_pll/rst --build $(CHECK_BUILD)/scan/top

# SUPPLY VIAS ON THE SRAMS
# The SRAMs have no layout of their own here, so the M4 enclosures of the
# slice's vias onto their supply pins stand alone in the slice's GDS, where
# the top's sign-off reads them as M4 of an even multiple of the minimum
# width. Each must lie inside a pin of its own net, where the SRAM's layout
# merges it into the pin.
check-sram-pins:
	$(CHECK_PYTHON) scripts/check_sram_pins.py --def $(CHECK_SLICE_DEF) --lef $(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS)

# METAL-ONLY CHANGE OF THE SLICE
# The slice's layout is compared with an older one, given as
# METAL_ONLY_OLD=path/to/old.def. It may differ only by supply shapes on M4
# added inside the SRAMs' pins of their own net.
check-metal-only:
	@test -n "$(METAL_ONLY_OLD)" || { echo "$@: give the older layout, as METAL_ONLY_OLD=path/to/old.def"; exit 1; }
	$(call check_inputs,$(METAL_ONLY_OLD) $(CHECK_SLICE_DEF))
	$(CHECK_PYTHON) scripts/check_metal_only.py --old $(METAL_ONLY_OLD) --new $(CHECK_SLICE_DEF) \
	  --lef $(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS)

# M4 AND V4 RULES OVER THE SRAMS
# The kit's deck runs on the slice's M4, V4 and M5. With the SRAMs empty, as
# the top's GDS holds them, no M4.W.3 marker and no M4 or V4 marker over an
# SRAM may stand. With their LEF pins drawn in, as the slice's own sign-off
# draws them, the pins' own markers are left to an older layout given as
# M4_DECK_BASELINE=path/to/old.gds.
check-m4-deck:
	$(call check_inputs,$(CHECK_SLICE_GDS) $(CHECK_SLICE_DEF))
	$(CHECK_PYTHON) scripts/check_m4_deck.py --gds $(CHECK_SLICE_GDS) --def $(CHECK_SLICE_DEF) \
	  --lef $(CHECK_SRAM_LEFS) --work $(CHECK_BUILD)/m4_deck/empty

check-m4-deck-pins:
	@test -n "$(M4_DECK_BASELINE)" || { echo "$@: give the older layout, as M4_DECK_BASELINE=path/to/old.gds"; exit 1; }
	$(call check_inputs,$(CHECK_SLICE_GDS) $(CHECK_SLICE_DEF) $(M4_DECK_BASELINE))
	$(CHECK_PYTHON) scripts/check_m4_deck.py --gds $(CHECK_SLICE_GDS) --def $(CHECK_SLICE_DEF) \
	  --lef $(CHECK_SRAM_LEFS) --pin-lef $(CHECK_SRAM_LEFS) --baseline $(M4_DECK_BASELINE) \
	  --work $(CHECK_BUILD)/m4_deck/pins

# THRESHOLD VOLTAGES
check-vt:
	$(CHECK_PYTHON) scripts/vt_share.py $(CHECK_SLICE_DEF) --macro 'fakeram7_*'
	$(CHECK_PYTHON) scripts/vt_share.py $(CHECK_TOP_DEF) --macro wdec_slice --macro npu_pll

# SLICE UTILIZATION
check-utilization:
	$(CHECK_PYTHON) scripts/utilization.py $(CHECK_SLICE_DEF) --lef $(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS)

# CLOCK ARRIVALS
# The slice is timed alone from its DEF. The top is timed flat, with each
# slice's netlist linked in and its parasitics read under its instance.
CHECK_SLICE_INTERFACES := link {lnk_*} weights {wt_*} status {stat_*}
CHECK_TOP_INTERFACES := stream {s_axis_*} $(foreach n,0 1 2 3 4 5 6 7,wt$(n) {wt$(n)_*})
CHECK_TOP_SPEFS = $(CHECK_TOP_SPEF) $(foreach n,0 1 2 3 4 5 6 7,u_slice_$(n)=$(CHECK_SLICE_SPEF))

check-clocks: check-clocks-slice check-clocks-top

check-clocks-slice:
	@mkdir -p $(CHECK_BUILD)/clocks
	CLOCK_LIBS='$(CHECK_SLOW_LIBS) $(CHECK_SRAM_LIBS)' CLOCK_LEFS='$(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS)' \
	  CLOCK_DEF=$(CHECK_SLICE_DEF) CLOCK_SPEFS='$(CHECK_SLICE_SPEF)' CLOCK_SDC=constraints/slice/func.sdc \
	  CLOCK_INTERFACES='$(CHECK_SLICE_INTERFACES)' \
	  $(CHECK_TIMER) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl \
	  > $(CHECK_BUILD)/clocks/slice.log 2>&1; status=$$?; grep -A 30 "^clocks:" $(CHECK_BUILD)/clocks/slice.log; exit $$status

# The top is measured in func at SS and FF, where the forwarded clocks and
# the spread of each interface's port registers are held, and in shift at
# SS, reported only.
CHECK_TOP_FORWARDED := fabric_clk {stream} mac_clk_south {wt0 wt1 wt2 wt3} mac_clk_north {wt4 wt5 wt6 wt7}
CLOCK_TOP_RUNS := func_slow func_fast shift_slow
clock_top_name = $(if $(filter shift,$(1)),scan_clk,core_clk)

.PHONY: $(addprefix check-clocks-top-,$(CLOCK_TOP_RUNS))
check-clocks-top: check-netlist-slice check-netlist-top
	$(call check_inputs,$(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF))
	@mkdir -p $(CHECK_BUILD)/clocks
	@status=0; for run in $(CLOCK_TOP_RUNS); do \
	  $(MAKE) --no-print-directory check-clocks-top-$$run > $(CHECK_BUILD)/clocks/top_$$run.out 2>&1 & \
	done; wait; \
	for run in $(CLOCK_TOP_RUNS); do \
	  echo "clocks of the top, $$run:"; grep -A 40 "^clocks:" $(CHECK_BUILD)/clocks/top_$$run.log || status=1; \
	  grep -q "^clocks: pass\|^clocks: reported only" $(CHECK_BUILD)/clocks/top_$$run.log || status=1; \
	done; exit $$status

$(addprefix check-clocks-top-,$(CLOCK_TOP_RUNS)): check-clocks-top-%:
	CLOCK_LIBS='$(flat_libs_$(word 2,$(subst _, ,$*)))' \
	  CLOCK_LEFS='$(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS) $(CHECK_PLL_LEF)' \
	  CLOCK_NETLISTS='$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)' CLOCK_TOP=wdec_top \
	  CLOCK_SPEFS='$(CHECK_TOP_SPEFS)' CLOCK_SDC=constraints/top/$(word 1,$(subst _, ,$*)).sdc \
	  CLOCK_NAME=$(call clock_top_name,$(word 1,$(subst _, ,$*))) \
	  CLOCK_REPORT_ONLY=$(if $(filter shift,$(word 1,$(subst _, ,$*))),1,0) \
	  CLOCK_INTERFACES='$(CHECK_TOP_INTERFACES)' CLOCK_FORWARDED='$(CHECK_TOP_FORWARDED)' \
	  $(CHECK_TIMER) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl \
	  > $(CHECK_BUILD)/clocks/top_$*.log 2>&1

# FLAT TIMING
# The top with each slice's routed netlist linked in and its parasitics read
# under its instance, one session a corner and mode, side by side. Each
# report is build/checks/flat/MODE_CORNER.log; the summary lists every group
# with negative slack, and negative slack fails unless signoff/pending lists
# it as wdec_top_flat_MODE_CORNER_setup or _hold.
CHECK_FAST_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
flat_libs_slow = $(CHECK_SLOW_LIBS) $(CHECK_SRAM_LIBS) views/pll/npu_pll_ss.lib
flat_libs_fast = $(CHECK_FAST_LIBS) $(CHECK_SRAM_LIBS) views/pll/npu_pll_ff.lib
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

.PHONY: check-flat $(addprefix check-flat-,$(FLAT_RUNS))
check-flat: check-netlist-slice check-netlist-top
	$(call check_inputs,$(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF))
	@mkdir -p $(CHECK_BUILD)/flat
	@status=0; for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory check-flat-$$run > $(CHECK_BUILD)/flat/$$run.out 2>&1 & \
	done; wait; \
	for run in $(FLAT_RUNS); do \
	  grep -q "^flat: done" $(CHECK_BUILD)/flat/$$run.log || status=1; \
	  grep -A 60 "^flat: mode" $(CHECK_BUILD)/flat/$$run.log; grep "^flat: FAIL\|^flat: missing\|^flat: .* not set" $(CHECK_BUILD)/flat/$$run.log; \
	done; \
	for run in $(FLAT_RUNS); do \
	  grep "^flat: done" $(CHECK_BUILD)/flat/$$run.log > $(CHECK_BUILD)/flat/$$run.summary || continue; \
	  $(CHECK_PYTHON) $(CHECKS_DIR)/layout_gate.py --level wdec_top --stage place --logs $(CHECK_BUILD)/flat \
	    --pending $(CHECK_PROJECT)/signoff/pending --key-prefix wdec_top_flat_$$run \
	    --report $(CHECK_BUILD)/flat/$$run.summary || status=1; \
	done; exit $$status

$(addprefix check-flat-,$(FLAT_RUNS)): check-flat-%:
	FLAT_LIBS='$(flat_libs_$(word 2,$(subst _, ,$*)))' \
	  FLAT_NETLISTS='$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)' FLAT_SPEFS='$(CHECK_TOP_SPEFS)' \
	  FLAT_SDC=constraints/top/$(word 1,$(subst _, ,$*)).sdc FLAT_MODE=$(word 1,$(subst _, ,$*)) \
	  FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_WORK=$(CHECK_BUILD)/flat \
	  $(CHECK_TIMER) -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(CHECK_BUILD)/flat/$*.log 2>&1

# STATIC DROP WITH THE SLICES' CURRENT AT THEIR STACKS
# The routed top's grid solved with each slice's current drawn at its via
# stacks, as much at each as the slice's own sign-off run feeds through it,
# and the top's cells at their sign-off power. It reads both levels' whole
# sign-off runs. The damaged run takes out every other M8 strap over the
# slices and must fail.
CHECK_IR_TOP_RUN ?= build/signoff/wdec_top
CHECK_IR_SLICE_RUN ?= build/signoff/wdec_slice
CHECK_IR = $(CHECK_PYTHON) scripts/ir_spread.py --top-def $(CHECK_TOP_DEF) \
  --top-power $(CHECK_IR_TOP_RUN)/power/instances.tsv --slice-ir $(CHECK_IR_SLICE_RUN)/ir \
  --slice-report $(CHECK_IR_SLICE_RUN)/report.json --stacks build/slice/stack_sources.toml \
  --bumps signoff/wdec_top.power.toml --lef $(CHECK_KIT_LEFS) $(CHECK_SLICE_LEF) $(CHECK_PLL_LEF) \
  --kit-rc $(CHECK_ASAP7)/setRC.tcl --openroad openroad

.PHONY: check-ir-spread check-ir-spread-damaged
check-ir-spread:
	$(CHECK_IR) --out $(CHECK_BUILD)/ir/spread

check-ir-spread-damaged:
	@if $(CHECK_IR) --out $(CHECK_BUILD)/ir/damaged --drop-m8; then \
	  echo "check-ir-spread-damaged: the check passed a grid with half its M8 straps over the slices gone"; exit 1; \
	else echo "check-ir-spread-damaged: failed as it must"; fi
