set task $::env(VIEWS_TASK)
set output $::env(VIEWS_FOLDER)/$::env(DESIGN_NAME)

read_db $::env(RESULTS_DIR)/6_final.odb

if {$task eq "sdc"} {
  # CONSTRAINTS OF ONE MODE
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_sdc $::env(VIEWS_SDC)
  write_sdc -no_timestamp ${output}_$::env(VIEWS_MODE).sdc
  utl::info FLW 988 "Wrote the $::env(VIEWS_MODE) constraints to ${output}_$::env(VIEWS_MODE).sdc."
} elseif {$task eq "netlist"} {
  # NETLIST
  # Written as the final report writes it, without fill, taps and other
  # cells that have no logic, and without supply pins.
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $output.v
  utl::info FLW 987 "Wrote the netlist of $::env(DESIGN_NAME) to $output.v."
} else {
  # PARASITICS OF ONE CORNER
  # The kit has one set of extraction rules, so every corner gets the same
  # model of it and the files are equal.
  define_process_corner -ext_model_index 0 $task
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${output}_$task.spef
  utl::info FLW 986 "Wrote the $task parasitics to ${output}_$task.spef."
}
