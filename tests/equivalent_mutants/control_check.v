// Equivalence of mutant 104 from a start of zeros

module control_check (
  input         rst_core_n,
  input         rst_axi_n,
  input         axi_awvalid,
  input  [15:0] axi_awaddr,
  input         axi_wvalid,
  input  [31:0] axi_wdata,
  input  [3:0]  axi_wstrb,
  input         axi_bready,
  input         axi_arvalid,
  input  [15:0] axi_araddr,
  input         axi_rready,
  input  [12:0] counter_increment,
  input         slot_done,
  input         slot_error,
  input  [31:0] slot_rdata,
  input         commit_done,
  input         commit_error,
  input         hold_valid,
  input  [8:0]  hold_context,
  input  [31:0] table_rdata,
  input         table_read_done,
  input  [15:0] class_valid
);

  // Make clk_core rise at steps 1 and 3 and clk_axi at step 1, edge-aligned
  reg [1:0] step = 2'd0;
  reg clk_core = 1'b0;
  reg clk_axi = 1'b0;

  always @($global_clock) begin
    step <= step + 2'd1;
    clk_core <= !step[0];
    clk_axi <= step == 2'd0 || step == 2'd1;
  end

  wire same_axi;
  wire same_core;
  wire same_access;
  wire serving;

  control_miter u_miter (
    .clk_core          (clk_core),
    .clk_axi           (clk_axi),
    .rst_core_n        (rst_core_n),
    .rst_axi_n         (rst_axi_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bready        (axi_bready),
    .axi_arvalid       (axi_arvalid),
    .axi_araddr        (axi_araddr),
    .axi_rready        (axi_rready),
    .counter_increment (counter_increment),
    .slot_done         (slot_done),
    .slot_error        (slot_error),
    .slot_rdata        (slot_rdata),
    .commit_done       (commit_done),
    .commit_error      (commit_error),
    .hold_valid        (hold_valid),
    .hold_context      (hold_context),
    .table_rdata       (table_rdata),
    .table_read_done   (table_read_done),
    .class_valid       (class_valid),
    .same_axi          (same_axi),
    .same_core         (same_core),
    .same_access       (same_access),
    .serving           (serving)
  );

  always @* begin
    assert (same_axi);
    assert (same_core);
    assert (!serving || same_access);
  end

endmodule
