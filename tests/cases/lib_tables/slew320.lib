library (case) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.88000,  5.76000");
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
  }
}
