library (hondo_pd_SS_max) {
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  cell ("hondo_pd") {
    pin("clk_core") {
      direction : input;
      clock : true;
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
    pin("prim_in_valid") {
      direction : input;
      capacitance : 1.2000;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("40.00000");
        }
        fall_constraint(scalar) {
          values("42.00000");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("22.00000");
        }
      }
    }
    pin("eng0_valid") {
      direction : output;
      capacitance : 0.2000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("426.10000,430.30000,438.10000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("12.00000,18.00000,30.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("425.30000,429.20000,436.60000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("11.00000,16.00000,26.00000");
        }
      }
    }
  }
}
