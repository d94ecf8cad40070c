library (load_cells_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1, ff);
  nom_voltage : 0.63;

  cell (BUFx2_ASAP7_75t_R) {
    area : 0.087;
    pin (A) {
      direction : input;
      capacitance : 0.600;
      rise_capacitance : 0.600;
      fall_capacitance : 0.580;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
