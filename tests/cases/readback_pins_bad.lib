/* Model of the read-back case with its pins off the abstract */
library (readback_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell ("readback_case") {
    area : 4.0;
    pin("clk") {
      direction : input;
      capacitance : 1.0;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[2]") {
        direction : input;
        capacitance : 1.0;
      }
      pin("data_in[1]") {
        direction : input;
        capacitance : 1.0;
      }
      pin("data_in[0]") {
        direction : input;
        capacitance : 1.0;
      }
    }
    pin("data_out") {
      direction : input;
      capacitance : 1.0;
    }
  }
}
