library (hondo_pd_SS) {
  time_unit : "1ps";
  cell ("hondo_pd") {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("194.50000");
        }
        cell_fall(scalar) {
          values("196.00000");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("318.40000");
        }
        cell_fall(scalar) {
          values("343.80000");
        }
      }
    }
    pin("eng0_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("426.10000,430.30000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("425.30000,429.20000");
        }
      }
    }
  }
}
