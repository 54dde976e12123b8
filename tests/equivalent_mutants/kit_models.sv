// Formal models of the kit cells

// The proofs run on one clock, so a gated register takes every edge here.
// The harnesses cut the gated registers that reach the logic they check.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule

// Read data never reaches the checked logic
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  assign rd_out = '0;
endmodule
