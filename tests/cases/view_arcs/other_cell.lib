/* Hand-written view: the view is of another cell */
library (block_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  cell ("other") {
    area : 10.0;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.05"); }
        fall_constraint(scalar) { values("0.05"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.01"); }
        fall_constraint(scalar) { values("0.01"); }
      }
    }
    pin("test_mode") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
      }
    }
    bus("scan_in") {
      bus_type : scan_in_2;
      direction : input;
      pin("scan_in[1]") {
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
        }
      }
      pin("scan_in[0]") {
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
        }
      }
    }
  }
}
