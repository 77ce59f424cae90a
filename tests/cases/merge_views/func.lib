/* A lane view for the cases of flow/lane/merge_views.py (make check-merge-views-cases) */
library (lane_ss) {
  time_unit : "1ps";
  cell ("lane") {
    /* func mode: scan_in[0] is timed against rx_clk */
    pin("rx_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "rx_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("12.0");
        }
      }
    }
  }
}
