library (bishamon_FF) {
  comment : "small view of the L-shaped test unit";
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  5.76000,  23.04000");
  }
  cell ("bishamon") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("300.00000");
        }
        cell_fall(scalar) {
          values("312.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("360.00000");
        }
        cell_fall(scalar) {
          values("378.00000");
        }
      }
    }
    bus("in_data") {
      direction : input;
      pin("in_data[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("252.00000");
          }
          fall_constraint(scalar) {
            values("246.00000");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-102.00000");
          }
          fall_constraint(scalar) {
            values("-108.00000");
          }
        }
      }
    }
    bus("res_data") {
      direction : output;
      pin("res_data[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("1.44000,  5.76000,  23.04000");
            values("420.00000,432.00000,468.00000");
          }
          cell_fall(template_1) {
            index_1("1.44000,  5.76000,  23.04000");
            values("414.00000,426.00000,462.00000");
          }
        }
      }
    }
  }
}
