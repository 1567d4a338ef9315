/* Timing view of a small test block at FF, for the view check; written by hand */
library (tiny_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40");
    index_2("0.5,5,50");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,20,40");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tiny") {
    area : 100;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("550");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("150,153,156");
        }
        cell_fall(template_2) {
 values("150,153,156");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("240,252,276",\
 "240,252,276",\
 "240,252,276");
        }
        cell_fall(template_1) {
 values("240,252,276",\
 "240,252,276",\
 "240,252,276");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
      capacitance : 1.0;
      pin("d[0]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_1) {
 values("-20,-18,-16",\
 "-21,-19,-17",\
 "-22,-20,-18");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_1) {
 values("25,27,29",\
 "26,28,30",\
 "27,29,31");
          }
        }
      }
    }
  }
}
