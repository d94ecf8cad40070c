set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat \
    [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
    $::env(EQUIV_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
