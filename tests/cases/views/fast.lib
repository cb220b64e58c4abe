library (hondo_pd_FF) {
  time_unit : "1ps";
  cell ("hondo_pd") {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("110.86500");
        }
        cell_fall(scalar) {
          values("112.36500");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("181.48800");
        }
        cell_fall(scalar) {
          values("206.88800");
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
          values("242.87700,247.07700");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("242.07700,245.97700");
        }
      }
    }
  }
}
