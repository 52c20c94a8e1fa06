library (kit_looser_limits) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  default_max_transition : 500;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  ocv_table_template (ocv_depth) {
    variable_1 : path_depth;
    index_1 ("1, 2, 4");
  }
  ocv_derate (fresh_cells) {
    ocv_derate_factors (ocv_depth) {
      rf_type : rise_and_fall;
      derate_type : late;
      path_type : clock_and_data;
      values ("1.03, 1.02, 1.01");
    }
    ocv_derate_factors (ocv_depth) {
      rf_type : rise_and_fall;
      derate_type : early;
      path_type : clock_and_data;
      values ("0.97, 0.98, 0.99");
    }
  }
  default_ocv_derate_group : fresh_cells;
  cell (DFFHQNx1_ASAP7_75t_L) {
    area : 0.2916;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.5;
      max_transition : 200;
    }
    pin (D) {
      direction : input;
      capacitance : 0.6;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
}
