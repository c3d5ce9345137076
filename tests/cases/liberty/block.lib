/* =============================================================================
 * block.lib
 * Block view for the Liberty compare tests
 * ============================================================================= */

library (block_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40,160");
    index_2("5,40,160");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,80");
    index_2("1,10,50");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10,50");
  }
  type (quad_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (block) {
    area : 120.5;
    interface_timing : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.1000;
      rise_capacitance : 2.100000;
      fall_capacitance : 2.050000;
    }
    pin("quad_ready") {
      direction : output;
      capacitance : 0.5000;
      max_capacitance : 50.00000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
          values("700.5,710.25,750",\
                 "720,730.75,770.5");
        }
        rise_transition(template_3) {
          values("10,25.5,90");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          values("720.5,730.25,770",\
                 "740,750.75,790.5");
        }
        rise_transition(template_3) {
          values("11,26.5,91");
        }
      }
    }
    pin("rgb_valid") {
      direction : output;
      capacitance : 0.4400;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_fall(template_2) {
          values("640,650,700",\
                 "660,670,720");
        }
      }
    }
    bus("quad_data") {
      bus_type : quad_data;
      direction : input;
      capacitance : 0.0000;
      pin("quad_data[1]") {
        direction : input;
        capacitance : 0.8487;
        rise_capacitance_range (0.709065, 0.848750);
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_1) {
            values("30,32,40",\
                   "31,33,41",\
                   "35,37,45");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_1) {
            values("-5,-4,-1",\
                   "-6,-5,-2",\
                   "-8,-7,-4");
          }
        }
      }
      pin("quad_data[0]") {
        direction : input;
        capacitance : 0.8400;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_1) {
            values("29,31,39",\
                   "30,32,40",\
                   "34,36,44");
          }
        }
      }
    }
  }
}
