library (aging_pin_limit) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  default_max_transition : 320;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  cell (BUFx2_ASAP7_75t_L) {
    area : 0.0875;
    pin (A) {
      direction : input;
      capacitance : 0.5;
      max_transition : 60;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
