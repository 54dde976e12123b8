// Netlist of the read-back cases
module readback_case (clk, data_in, data_out, ready);
  input clk;
  input [1:0] data_in;
  output data_out;
  output ready;
  wire data_out_n;
  wire ready_n;

  DFFHQNx1_ASAP7_75t_R data_flop (.CLK(clk), .D(data_in[0]), .QN(data_out_n));
  INVx1_ASAP7_75t_R data_inverter (.A(data_out_n), .Y(data_out));
  DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(data_in[1]), .QN(ready_n));
  INVx1_ASAP7_75t_R ready_inverter (.A(ready_n), .Y(ready));
endmodule
