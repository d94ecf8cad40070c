set task $::env(VIEWS_TASK)
set output $::env(VIEWS_FOLDER)/$::env(DESIGN_NAME)

if {$task eq "sdc"} {
  # CONSTRAINTS OF ONE MODE
  # Read as the layout's own stages read them, with the tree built and both
  # corners loaded with their parasitics, so that each port budget names the
  # register that is nearest the mean clock arrival at both corners, as a pin
  # of the netlist. Without the tree at_mean_arrival gives the clock alone,
  # and a tool that reads the view then counts the budget from the clock's
  # source.
  #
  # This session runs in the router's timer, which times through a clock
  # gate whose test enable is held. The open timer drops the gate's rising
  # arc in shift, and there it chose registers ahead of the core clock gate
  # as references of the top's core budgets, some 300 ps early.
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $output.v
  link_design $::env(DESIGN_NAME)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${output}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set sdc_name ${output}_$::env(VIEWS_MODE).sdc
  write_sdc -no_timestamp $sdc_name.raw

  # The writer names the slow corner's library on every set_driving_cell,
  # which a session at the fast corner cannot find. The cell alone is kept.
  set raw [open $sdc_name.raw]
  set text [read $raw]
  close $raw
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set sdc [open $sdc_name w]
  puts -nonewline $sdc $text
  close $sdc
  file delete $sdc_name.raw
  utl::info FLW 988 "Wrote the $::env(VIEWS_MODE) constraints to $sdc_name."
} elseif {$task eq "netlist"} {
  # NETLIST
  # Written as the final report writes it, without fill, taps and other
  # cells that have no logic, and without supply pins.
  read_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $output.v
  utl::info FLW 987 "Wrote the netlist of $::env(DESIGN_NAME) to $output.v."
} else {
  # PARASITICS OF ONE CORNER
  # OpenROAD's extraction of the final DEF, which the final stage wrote
  # (flow/common/extract.tcl), as the sign-off's timing extracts the layout.
  # The kit has one set of extraction rules, so every corner's file is the
  # same.
  file copy -force $::env(VIEWS_FINAL_SPEF) ${output}_$task.spef
  utl::info FLW 986 "Wrote the $task parasitics to ${output}_$task.spef."
}
