library (aging_ocv_derate) {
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
  ocv_derate (aged_cells) {
    ocv_derate_factors (ocv_depth) {
      rf_type : rise_and_fall;
      derate_type : late;
      path_type : data;
      values ("1.14, 1.12, 1.10");
    }
    ocv_derate_factors (ocv_depth) {
      rf_type : rise_and_fall;
      derate_type : early;
      path_type : clock_and_data;
      values ("0.96, 0.97, 0.98");
    }
  }
  default_ocv_derate_group : aged_cells;
  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0875;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
