library (shapes_no_cell) {
  power_lut_template (passive_POWER_7x1ds1) {
    variable_1 : input_transition_time;
    index_1 ("0.0186, 0.0966");
  }
  cell (sg13g2_inv_1) {
    pin (A) {
      direction : input;
      capacitance : 0.0029;
    }
  }
}
