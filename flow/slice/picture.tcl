read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_PLACED_DEF)

# UNIT COLOURS
# One highlight group for each unit of the pipeline, in data-flow order. Names
# read from DEF keep the escapes of their brackets.
set units {
  {^u_(link_input|router|code_table)}
  {^gen_lane}
  {^gen_copy\\?\[0}
  {^gen_copy\\?\[1}
  {^u_group_fetch}
  {^u_align}
  {^u_dequantizer}
  {^u_weight_bus}
}
set highlights {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach pattern $units group {0 1 2 3 4 5 6 7} {
    if {[regexp $pattern $name]} {
      lappend highlights [list $name $group]
      break
    }
  }
}

# Supply nets and the M6 keepouts are hidden, because they would cover the
# whole slice at this scale.
set view [format {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach highlight {%s} {
    gui::highlight_inst {*}$highlight
  }
  save_image -resolution 0.25 %s
} $highlights $::env(SLICE_PICTURE)]
gui::show $view false
