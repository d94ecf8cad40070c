library (count_cells_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);

  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "!(A B)"; }
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DHLx1_ASAP7_75t_R) {
    latch (IQ, IQN) {
      enable : "CLK";
      data_in : "D";
    }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : "latch_posedge";
    latch (IQ, IQN) {
      enable : "!CLK";
      data_in : "ENA";
    }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }
}
