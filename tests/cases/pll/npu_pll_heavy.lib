library (npu_pll_heavy) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1, pf);
  nom_voltage : 0.63;

  cell (npu_pll) {
    area : 1728;
    pin (clk_out) {
      direction : output;
      max_capacitance : 0.030;
    }
  }
}
