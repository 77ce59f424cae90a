/* A lane view for the cases of flow/lane/merge_views.py (make check-merge-views-cases) */
library (lane_ss) {
  time_unit : "1ps";
  cell ("lane") {
    /* shift mode: every arc is related to scan_clk */
    pin("rx_clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin("scan_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("300.0");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "scan_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("95.0");
        }
      }
    }
  }
}
