library (demapper_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (demapper) {
    pin("line_clk") {
      direction : input;
      clock : true;
      capacitance : 12.0;
    }
    pin("rx_data0[0]") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "line_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-63.0");
        }
        fall_constraint(scalar) {
          values("-64.0");
        }
      }
      timing() {
        related_pin : "line_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("126.0");
        }
        fall_constraint(scalar) {
          values("136.0");
        }
      }
    }
    pin("rx_data0[1]") {
      direction : input;
      capacitance : 0.8;
    }
    pin("pcs_valid[0]") {
      direction : output;
      timing() {
        related_pin : "line_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("342.0");
        }
        cell_fall(scalar) {
          values("340.0");
        }
      }
    }
    pin("pcs_valid[1]") {
      direction : output;
    }
  }
}
