library (block_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 6.8057;
    }
    pin("data") {
      direction : input;
      capacitance : 1.3329;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("151.25781");
        }
        fall_constraint(scalar) {
          values("149.57791");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-68.73930");
        }
        fall_constraint(scalar) {
          values("-61.03366");
        }
      }
    }
  }
}
