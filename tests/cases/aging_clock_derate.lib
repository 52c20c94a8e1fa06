library (aging_clock_derate) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  default_max_transition : 320;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  ocv_table_template (ocv_depth) {
    variable_1 : path_depth;
    index_1 ("1, 2, 4");
  }
  ocv_derate (aged_clock_cells) {
    ocv_derate_factors (ocv_depth) {
      rf_type : rise_and_fall;
      derate_type : late;
      path_type : clock;
      values ("1.10, 1.08, 1.06");
    }
  }
  default_ocv_derate_group : aged_clock_cells;
  cell (BUFx12_ASAP7_75t_L) {
    area : 0.1749;
    pin (A) {
      direction : input;
      capacitance : 0.9;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
