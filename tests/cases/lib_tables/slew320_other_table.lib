library (case) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.9,  5.76000");
  }
  cell ("case") {
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-30.00000");
        }
        fall_constraint(scalar) {
          values("-50.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("300.00000");
        }
        fall_constraint(scalar) {
          values("320.00000");
        }
      }
    }
    pin("unused") {
      direction : input;
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000");
          values("300.00000,310.00000");
        }
        rise_transition(template_1) {
          index_1("2.88000,  5.76000");
          values("20.00000,30.00000");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000");
          values("280.00000,290.00000");
        }
        fall_transition(template_1) {
          index_1("2.88000,  5.76000");
          values("18.00000,28.00000");
        }
      }
    }
  }
}
