library (npu_pll_ff) {
  technology (cmos);
  delay_model : table_lookup;
  revision : "1.0";
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  bus_naming_style : "%s[%d]";
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  voltage_map (VDD_PLL, 0.7);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  type (npu_pll_ref_div) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  type (npu_pll_fb_div) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (npu_pll) {
    area : 1728;
    is_macro_cell : true;
    dont_touch : true;

    pg_pin (VDD_PLL) {
      pg_type : primary_power;
      voltage_name : VDD_PLL;
    }

    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 0.8;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    pin (rst) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    bus (ref_div) {
      bus_type : npu_pll_ref_div;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    bus (fb_div) {
      bus_type : npu_pll_fb_div;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    pin (clk_out) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }
  }
}
