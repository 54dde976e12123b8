// Model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];

  // Make up a word that nothing may use
  function automatic logic [127:0] undefined_word();
    logic [127:0] word;
    word = 'x;
    if (^word !== 1'bx) begin
      for (int part = 0; part < 4; part++) begin
        word[32 * part +: 32] = $urandom;
      end
    end
    return word;
  endfunction

  // Write, or read the old word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= undefined_word();
    end
  end

endmodule
