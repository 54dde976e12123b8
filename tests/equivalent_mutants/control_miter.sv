// Original and mutant control blocks, driven alike

module control_miter (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        axi_awvalid,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [15:0] axi_araddr,
  input  logic        axi_rready,
  input  logic [12:0] counter_increment,
  input  logic        slot_done,
  input  logic        slot_error,
  input  logic [31:0] slot_rdata,
  input  logic        commit_done,
  input  logic        commit_error,
  input  logic        hold_valid,
  input  logic [8:0]  hold_context,
  input  logic [31:0] table_rdata,
  input  logic        table_read_done,
  input  logic [15:0] class_valid,
  output logic        same_axi,
  output logic        same_core,
  output logic        same_access,
  output logic        serving
);

  control_side #(.MUTANT(1'b0)) u_original (.*);
  control_side #(.MUTANT(1'b1)) u_mutant (.*);

  // Compare the AXI ports
  assign same_axi = u_original.axi_awready == u_mutant.axi_awready
                 && u_original.axi_wready == u_mutant.axi_wready
                 && u_original.axi_arready == u_mutant.axi_arready
                 && u_original.axi_bvalid == u_mutant.axi_bvalid
                 && u_original.axi_bresp == u_mutant.axi_bresp
                 && u_original.axi_rvalid == u_mutant.axi_rvalid
                 && u_original.axi_rresp == u_mutant.axi_rresp
                 && u_original.axi_rdata == u_mutant.axi_rdata;

  // Compare what the rest of the core sees, and the toggles between the clocks
  assign same_core = u_original.skew_timeout == u_mutant.skew_timeout
                  && u_original.resync_interval == u_mutant.resync_interval
                  && u_original.slot_request == u_mutant.slot_request
                  && u_original.slot_kind == u_mutant.slot_kind
                  && u_original.slot_context == u_mutant.slot_context
                  && u_original.slot_wdata == u_mutant.slot_wdata
                  && u_original.slot_wstrb == u_mutant.slot_wstrb
                  && u_original.commit_request == u_mutant.commit_request
                  && u_original.commit_data == u_mutant.commit_data
                  && u_original.table_write == u_mutant.table_write
                  && u_original.table_wdata == u_mutant.table_wdata
                  && u_original.table_wstrb == u_mutant.table_wstrb
                  && u_original.class_valid_write == u_mutant.class_valid_write
                  && u_original.class_valid_wdata == u_mutant.class_valid_wdata
                  && u_original.class_valid_wstrb == u_mutant.class_valid_wstrb
                  && u_original.decoding == u_mutant.decoding
                  && u_original.waiting == u_mutant.waiting
                  && u_original.request_toggle == u_mutant.request_toggle
                  && u_original.acknowledge_toggle == u_mutant.acknowledge_toggle;

  // Compare the fields taken straight from the held address while an access is served
  // Between accesses they follow the address of the last access of either
  // kind, and the core reads them only with a request or in the decode cycle.
  assign serving = u_original.decoding || u_original.waiting;
  assign same_access = u_original.slot_lane == u_mutant.slot_lane
                    && u_original.slot_word == u_mutant.slot_word
                    && u_original.commit_context == u_mutant.commit_context
                    && u_original.commit_lane == u_mutant.commit_lane
                    && u_original.table_class == u_mutant.table_class
                    && u_original.table_edit == u_mutant.table_edit;

endmodule
