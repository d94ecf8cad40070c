proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# Slow corner only. The standard cells come first, since the first file sets
# the units, and the macros' views last.
foreach vt [setting SYNTH_VT "RVT LVT SLVT"] {
  read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro_lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $macro_lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
flow_source $platform/setRC.tcl

# CELLS
# Scan flops are swapped in by the layout, and only the QN flops have scan
# twins there, so DFFHQx4 and DFFLQx4 stay out. The weakest drives and the
# latches stay out as in the layout's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Every register of the RTL keeps its name and polarity until the outline is
# frozen, so that the sign-off comparison with the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Wide enabled registers get the kit gate. Its test enable is tied low here and
# tied to scan_mode by the layout.
set gate_bits [setting SYNTH_GATE_BITS 16]
if {$gate_bits > 0} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $gate_bits
}

# SOURCES
set options {}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options [setting SYNTH_FILES]

# CONSTRAINTS
# Port budgets count from the mean arrival at the port registers, which an
# ideal clock gives. A zero latency stops the estimate from taking the tree
# depth off every output budget.
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
set_clock_latency 0 [all_clocks]

# MARGIN
# Placement and the clock tree cost the slice's decoder loop about 45 ps that
# the estimate does not see, so data paths get a late derate of 10%, twice
# the sign-off derate.
set late_derate [setting SYNTH_LATE_DERATE 1.10]
set_timing_derate -late -cell_delay $late_derate

# SYNTHESIS
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# RESULTS
write_netlist -flat $out/synth.v
write_hints $out/hints
write_register_record -flat $out/registers.tsv
report_cell_usage -flat > $out/cells.txt
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out/electrical.txt
report_results
