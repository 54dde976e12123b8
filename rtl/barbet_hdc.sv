// Barbet header decompressor

module barbet_hdc #(
  parameter int EDITS = 4
) (
  input  logic          clk_core,
  input  logic          clk_axi,
  input  logic          rst_core_n,
  input  logic          rst_axi_n,
  input  logic          plane0_valid,
  output logic          plane0_ready,
  input  logic [127:0]  plane0_data,
  input  logic          plane0_last,
  input  logic          plane1_valid,
  output logic          plane1_ready,
  input  logic [127:0]  plane1_data,
  input  logic          plane1_last,
  input  logic          plane2_valid,
  output logic          plane2_ready,
  input  logic [127:0]  plane2_data,
  input  logic          plane2_last,
  input  logic          plane3_valid,
  output logic          plane3_ready,
  input  logic [127:0]  plane3_data,
  input  logic          plane3_last,
  output logic          resync_valid,
  input  logic          resync_ready,
  output logic [15:0]   resync_data,
  output logic          egress_valid,
  input  logic          egress_ready,
  output logic [1023:0] egress_data,
  output logic          egress_first,
  output logic          egress_last,
  output logic [6:0]    egress_empty,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [15:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [15:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  input  logic          scan_en,
  // Scan input is stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // Tie scan outputs until the chains are stitched
  assign scan_out = 16'd0;

  // Gather the plane ports
  logic [3:0]        plane_valid;
  logic [3:0]        plane_ready;
  logic [3:0][127:0] plane_data;
  logic [3:0]        plane_last;

  assign plane_valid = {plane3_valid, plane2_valid, plane1_valid, plane0_valid};
  assign plane_data = {plane3_data, plane2_data, plane1_data, plane0_data};
  assign plane_last = {plane3_last, plane2_last, plane1_last, plane0_last};
  assign plane0_ready = plane_ready[0];
  assign plane1_ready = plane_ready[1];
  assign plane2_ready = plane_ready[2];
  assign plane3_ready = plane_ready[3];

  // Pipeline stall from the egress buffer
  logic stall;
  logic run;

  assign run = !stall;

  // Plane receive
  logic [3:0]        descriptor_push;
  logic [3:0]        descriptor_drop;
  logic [3:0][15:0]  descriptor_timestamp;
  logic [3:0][8:0]   descriptor_context;
  logic [3:0][1:0]   descriptor_kind;
  logic [3:0]        cell_complete;
  logic [3:0]        framing_error;
  logic [3:0]        read_start;
  logic [3:0]        plane_read_valid;
  logic [3:0]        plane_read_row;
  logic [3:0][511:0] plane_read_data;

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    hdc_plane_rx u_plane_rx (
      .clk                  (clk_core),
      .rst_n                (rst_core_n),
      .test_enable          (scan_en),
      .run                  (run),
      .beat_valid           (plane_valid[plane]),
      .beat_ready           (plane_ready[plane]),
      .beat_data            (plane_data[plane]),
      .beat_last            (plane_last[plane]),
      .descriptor_push      (descriptor_push[plane]),
      .descriptor_drop      (descriptor_drop[plane]),
      .descriptor_timestamp (descriptor_timestamp[plane]),
      .descriptor_context   (descriptor_context[plane]),
      .descriptor_kind      (descriptor_kind[plane]),
      .cell_complete        (cell_complete[plane]),
      .framing_error        (framing_error[plane]),
      .read_start           (read_start[plane]),
      .read_valid           (plane_read_valid[plane]),
      .read_row             (plane_read_row[plane]),
      .read_data            (plane_read_data[plane])
    );
  end

  // Resequencer
  logic       pick_valid;
  logic [8:0] pick_context;
  logic [1:0] pick_kind;
  logic       issue;
  logic [7:0] skew_timeout;

  hdc_reseq u_reseq (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .test_enable          (scan_en),
    .skew_timeout         (skew_timeout),
    .descriptor_push      (descriptor_push),
    .descriptor_drop      (descriptor_drop),
    .descriptor_timestamp (descriptor_timestamp),
    .descriptor_context   (descriptor_context),
    .descriptor_kind      (descriptor_kind),
    .cell_complete        (cell_complete),
    .pick_valid           (pick_valid),
    .pick_context         (pick_context),
    .pick_kind            (pick_kind),
    .issue                (issue),
    .read_start           (read_start)
  );

  // Context store and sequence check
  logic         slot_request;
  logic [1:0]   slot_kind;
  logic [8:0]   slot_context;
  logic [1:0]   slot_lane;
  logic [1:0]   slot_word;
  logic [31:0]  slot_wdata;
  logic [3:0]   slot_wstrb;
  logic         slot_done;
  logic         slot_error;
  logic [31:0]  slot_rdata;
  logic         commit_request;
  logic [8:0]   commit_context;
  logic [1:0]   commit_lane;
  logic [127:0] commit_data;
  logic         commit_done;
  logic         commit_error;
  logic         hold_valid;
  logic [8:0]   hold_context;
  logic [127:0] beat0;
  logic [511:0] refresh_template;
  logic         cell_check;
  logic         request_set;
  logic         request_clear;
  logic [8:0]   request_context;
  logic         delta_valid;
  logic [511:0] delta_template;
  logic [6:0]   delta_header_length;
  logic [6:0]   delta_payload_length;
  logic [3:0]   delta_class;
  logic [77:0]  delta_delta;
  logic         send_valid;
  logic         send_refresh;
  logic [6:0]   send_header_length;
  logic [6:0]   send_payload_length;
  logic         count_refresh_ok;
  logic         count_gap;
  logic         count_stale;
  logic         count_kind;
  logic         count_length;
  logic         count_held;

  hdc_ctx_store u_ctx_store (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .test_enable          (scan_en),
    .run                  (run),
    .pick_valid           (pick_valid),
    .pick_context         (pick_context),
    .pick_kind            (pick_kind),
    .issue                (issue),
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
    .beat0                (beat0),
    .refresh_template     (refresh_template),
    .request_set          (request_set),
    .request_clear        (request_clear),
    .request_context      (request_context),
    .cell_check           (cell_check),
    .delta_valid          (delta_valid),
    .delta_template       (delta_template),
    .delta_header_length  (delta_header_length),
    .delta_payload_length (delta_payload_length),
    .delta_class          (delta_class),
    .delta_delta          (delta_delta),
    .send_valid           (send_valid),
    .send_refresh         (send_refresh),
    .send_header_length   (send_header_length),
    .send_payload_length  (send_payload_length),
    .count_refresh_ok     (count_refresh_ok),
    .count_gap            (count_gap),
    .count_stale          (count_stale),
    .count_kind           (count_kind),
    .count_length         (count_length),
    .count_held           (count_held)
  );

  // Resync requests
  logic [15:0] resync_interval;
  logic        count_resync_sent;

  hdc_resync u_resync (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .resync_interval (resync_interval),
    .request_set     (request_set),
    .request_clear   (request_clear),
    .request_context (request_context),
    .resync_valid    (resync_valid),
    .resync_ready    (resync_ready),
    .resync_data     (resync_data),
    .count_sent      (count_resync_sent)
  );

  // Delta engine
  logic         table_write;
  logic [3:0]   table_class;
  logic [2:0]   table_edit;
  logic [31:0]  table_wdata;
  logic [3:0]   table_wstrb;
  logic [31:0]  table_rdata;
  logic         table_read_done;
  logic         class_valid_write;
  logic [15:0]  class_valid_wdata;
  logic [1:0]   class_valid_wstrb;
  logic [15:0]  class_valid;
  logic         header_valid;
  logic         header_class_invalid;
  logic [511:0] header;

  hdc_delta #(
    .EDITS (EDITS)
  ) u_delta (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_enable       (scan_en),
    .run               (run),
    .table_write       (table_write),
    .table_class       (table_class),
    .table_edit        (table_edit),
    .table_wdata       (table_wdata),
    .table_wstrb       (table_wstrb),
    .table_rdata       (table_rdata),
    .table_read_done   (table_read_done),
    .class_valid_write (class_valid_write),
    .class_valid_wdata (class_valid_wdata),
    .class_valid_wstrb (class_valid_wstrb),
    .class_valid       (class_valid),
    .cell_check        (cell_check),
    .in_valid          (delta_valid),
    .in_template       (delta_template),
    .in_header_length  (delta_header_length),
    .in_payload_length (delta_payload_length),
    .in_class          (delta_class),
    .in_delta          (delta_delta),
    .out_valid         (header_valid),
    .out_class_invalid (header_class_invalid),
    .out_header        (header)
  );

  // Header assembly and egress buffer
  logic count_cells_out;
  logic count_class;

  hdc_assemble u_assemble (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .test_enable          (scan_en),
    .stall                (stall),
    .plane_read_valid     (plane_read_valid),
    .plane_read_row       (plane_read_row),
    .plane_read_data      (plane_read_data),
    .beat0                (beat0),
    .refresh_template     (refresh_template),
    .cell_check           (cell_check),
    .send_valid           (send_valid),
    .send_refresh         (send_refresh),
    .send_header_length   (send_header_length),
    .send_payload_length  (send_payload_length),
    .header_valid         (header_valid),
    .header_class_invalid (header_class_invalid),
    .header               (header),
    .egress_valid         (egress_valid),
    .egress_ready         (egress_ready),
    .egress_data          (egress_data),
    .egress_first         (egress_first),
    .egress_last          (egress_last),
    .egress_empty         (egress_empty),
    .count_cells_out      (count_cells_out),
    .count_class          (count_class)
  );

  // Counter events, in register order
  logic [12:0] counter_increment;

  assign counter_increment = {framing_error, count_resync_sent, count_held, count_class, count_length, count_kind, count_stale, count_gap, count_refresh_ok, count_cells_out};

  // Clock domain crossing toggles
  logic         request_toggle;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_wdata;
  logic [3:0]   request_wstrb;
  logic         acknowledge_toggle;
  logic [31:0]  acknowledge_rdata;
  logic [1:0]   acknowledge_response;
  logic         axi_reset_n;

  // The core takes the AXI reset from a clk_axi register, because the port's
  // budget leaves no time to reach a clk_core edge that falls between two clk_axi edges.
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

  // Control and status registers
  hdc_csr #(
    .EDITS (EDITS)
  ) u_csr (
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

endmodule
