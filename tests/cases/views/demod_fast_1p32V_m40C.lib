library (demod_fast_1p32V_m40C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.32;
  nom_temperature : -40;
  lu_table_template(clock_to_output) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.02,0.2");
    index_2("0.001,0.1");
  }
  type (bus_in_i) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("demod") {
    area : 2400.0;
    pin("clk_fec") {
      direction : input;
      clock : true;
      capacitance : 0.05;
    }
    pin("m_axis_tready") {
      direction : input;
      capacitance : 0.002;
    }
    bus("in_i") {
      bus_type : bus_in_i;
      direction : input;
      pin("in_i[1]") {
        capacitance : 0.002;
      }
      pin("in_i[0]") {
        capacitance : 0.002;
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      max_capacitance : 0.3;
      timing() {
        related_pin : "clk_fec";
        timing_type : rising_edge;
        cell_rise(clock_to_output) {
          values("0.40,0.48",\
                 "0.40,0.48");
        }
        cell_fall(clock_to_output) {
          values("0.40,0.48",\
                 "0.40,0.48");
        }
        rise_transition(clock_to_output) {
          values("0.03,0.40",\
                 "0.03,0.40");
        }
        fall_transition(clock_to_output) {
          values("0.03,0.35",\
                 "0.03,0.35");
        }
      }
    }
  }
}
