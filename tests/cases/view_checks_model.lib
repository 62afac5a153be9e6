/* Two-pin stand-in of a write_timing_model view, written for tests/cases/view_checks_cases.sh */
library (view_checks_case) {
  time_unit : "1ps";
  cell ("kamenz_port") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("req_data[0]") {
      direction : input;
      capacitance : 5.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("100.00000");
        }
        fall_constraint(scalar) {
          values("90.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("140.00000");
        }
        fall_constraint(scalar) {
          values("150.00000");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-10.00000");
        }
        fall_constraint(scalar) {
          values("-10.00000");
        }
      }
    }
  }
}
