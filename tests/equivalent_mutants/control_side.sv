// AXI slave and registers of one side of the miter

module control_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         axi_awvalid,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_bready,
  input  logic         axi_arvalid,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_rready,
  input  logic [12:0]  counter_increment,
  input  logic         slot_done,
  input  logic         slot_error,
  input  logic [31:0]  slot_rdata,
  input  logic         commit_done,
  input  logic         commit_error,
  input  logic         hold_valid,
  input  logic [8:0]   hold_context,
  input  logic [31:0]  table_rdata,
  input  logic         table_read_done,
  input  logic [15:0]  class_valid
);

  // What the miter compares, read by name
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         request_toggle;
  logic         acknowledge_toggle;
  logic         decoding;
  logic         waiting;
  logic [7:0]   skew_timeout;
  logic [15:0]  resync_interval;
  logic         slot_request;
  logic [1:0]   slot_kind;
  logic [8:0]   slot_context;
  logic [1:0]   slot_lane;
  logic [1:0]   slot_word;
  logic [31:0]  slot_wdata;
  logic [3:0]   slot_wstrb;
  logic         commit_request;
  logic [8:0]   commit_context;
  logic [1:0]   commit_lane;
  logic [127:0] commit_data;
  logic         table_write;
  logic [3:0]   table_class;
  logic [2:0]   table_edit;
  logic [31:0]  table_wdata;
  logic [3:0]   table_wstrb;
  logic         class_valid_write;
  logic [15:0]  class_valid_wdata;
  logic [1:0]   class_valid_wstrb;

  // Between the slave and the registers
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic [31:0] acknowledge_rdata;
  logic [1:0]  acknowledge_response;
  logic        axi_reset_n;

  // Take the mutant slave, which the proof script reads under its own name
  if (MUTANT) begin : g_mutant
    hdc_axi_slave_mutant u_axi_slave (
      .clk_axi              (clk_axi),
      .rst_axi_n            (rst_axi_n),
      .rst_core_n           (rst_core_n),
      .axi_awvalid          (axi_awvalid),
      .axi_awready          (axi_awready),
      .axi_awaddr           (axi_awaddr),
      .axi_wvalid           (axi_wvalid),
      .axi_wready           (axi_wready),
      .axi_wdata            (axi_wdata),
      .axi_wstrb            (axi_wstrb),
      .axi_bvalid           (axi_bvalid),
      .axi_bready           (axi_bready),
      .axi_bresp            (axi_bresp),
      .axi_arvalid          (axi_arvalid),
      .axi_arready          (axi_arready),
      .axi_araddr           (axi_araddr),
      .axi_rvalid           (axi_rvalid),
      .axi_rready           (axi_rready),
      .axi_rdata            (axi_rdata),
      .axi_rresp            (axi_rresp),
      .request_toggle       (request_toggle),
      .request_write        (request_write),
      .request_address      (request_address),
      .request_wdata        (request_wdata),
      .request_wstrb        (request_wstrb),
      .acknowledge_toggle   (acknowledge_toggle),
      .acknowledge_rdata    (acknowledge_rdata),
      .acknowledge_response (acknowledge_response),
      .axi_reset_n          (axi_reset_n)
    );
  end else begin : g_original
    hdc_axi_slave u_axi_slave (
      .clk_axi              (clk_axi),
      .rst_axi_n            (rst_axi_n),
      .rst_core_n           (rst_core_n),
      .axi_awvalid          (axi_awvalid),
      .axi_awready          (axi_awready),
      .axi_awaddr           (axi_awaddr),
      .axi_wvalid           (axi_wvalid),
      .axi_wready           (axi_wready),
      .axi_wdata            (axi_wdata),
      .axi_wstrb            (axi_wstrb),
      .axi_bvalid           (axi_bvalid),
      .axi_bready           (axi_bready),
      .axi_bresp            (axi_bresp),
      .axi_arvalid          (axi_arvalid),
      .axi_arready          (axi_arready),
      .axi_araddr           (axi_araddr),
      .axi_rvalid           (axi_rvalid),
      .axi_rready           (axi_rready),
      .axi_rdata            (axi_rdata),
      .axi_rresp            (axi_rresp),
      .request_toggle       (request_toggle),
      .request_write        (request_write),
      .request_address      (request_address),
      .request_wdata        (request_wdata),
      .request_wstrb        (request_wstrb),
      .acknowledge_toggle   (acknowledge_toggle),
      .acknowledge_rdata    (acknowledge_rdata),
      .acknowledge_response (acknowledge_response),
      .axi_reset_n          (axi_reset_n)
    );
  end

  hdc_csr u_csr (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .axi_reset_n          (axi_reset_n),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_wdata        (request_wdata),
    .request_wstrb        (request_wstrb),
    .acknowledge_toggle   (acknowledge_toggle),
    .acknowledge_rdata    (acknowledge_rdata),
    .acknowledge_response (acknowledge_response),
    .skew_timeout         (skew_timeout),
    .resync_interval      (resync_interval),
    .counter_increment    (counter_increment),
    .slot_request         (slot_request),
    .slot_kind            (slot_kind),
    .slot_context         (slot_context),
    .slot_lane            (slot_lane),
    .slot_word            (slot_word),
    .slot_wdata           (slot_wdata),
    .slot_wstrb           (slot_wstrb),
    .slot_done            (slot_done),
    .slot_error           (slot_error),
    .slot_rdata           (slot_rdata),
    .commit_request       (commit_request),
    .commit_context       (commit_context),
    .commit_lane          (commit_lane),
    .commit_data          (commit_data),
    .commit_done          (commit_done),
    .commit_error         (commit_error),
    .hold_valid           (hold_valid),
    .hold_context         (hold_context),
    .table_write          (table_write),
    .table_class          (table_class),
    .table_edit           (table_edit),
    .table_wdata          (table_wdata),
    .table_wstrb          (table_wstrb),
    .table_rdata          (table_rdata),
    .table_read_done      (table_read_done),
    .class_valid_write    (class_valid_write),
    .class_valid_wdata    (class_valid_wdata),
    .class_valid_wstrb    (class_valid_wstrb),
    .class_valid          (class_valid)
  );

  assign decoding = u_csr.decoding;
  assign waiting = u_csr.waiting;

endmodule
