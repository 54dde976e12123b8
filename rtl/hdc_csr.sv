// Control and status registers

module hdc_csr #(
  parameter int EDITS = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         axi_reset_n,
  input  logic         request_toggle,
  input  logic         request_write,
  // Accesses are word aligned, so address bits 1:0 are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  request_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_wstrb,
  output logic         acknowledge_toggle,
  output logic [31:0]  acknowledge_rdata,
  output logic [1:0]   acknowledge_response,
  output logic [7:0]   skew_timeout,
  output logic [15:0]  resync_interval,
  input  logic [12:0]  counter_increment,
  output logic         slot_request,
  output logic [1:0]   slot_kind,
  output logic [8:0]   slot_context,
  output logic [1:0]   slot_lane,
  output logic [1:0]   slot_word,
  output logic [31:0]  slot_wdata,
  output logic [3:0]   slot_wstrb,
  input  logic         slot_done,
  input  logic         slot_error,
  input  logic [31:0]  slot_rdata,
  output logic         commit_request,
  output logic [8:0]   commit_context,
  output logic [1:0]   commit_lane,
  output logic [127:0] commit_data,
  input  logic         commit_done,
  input  logic         commit_error,
  input  logic         hold_valid,
  input  logic [8:0]   hold_context,
  output logic         table_write,
  output logic [3:0]   table_class,
  output logic [2:0]   table_edit,
  output logic [31:0]  table_wdata,
  output logic [3:0]   table_wstrb,
  input  logic [31:0]  table_rdata,
  input  logic         table_read_done,
  output logic         class_valid_write,
  output logic [15:0]  class_valid_wdata,
  output logic [1:0]   class_valid_wstrb,
  input  logic [15:0]  class_valid
);

  localparam logic [31:0] IDENTITY = 32'h4844_4301;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;
  localparam logic [1:0] SLOT_STATE_READ = 2'd0;
  localparam logic [1:0] SLOT_STATE_WRITE = 2'd1;
  localparam logic [1:0] SLOT_TEMPLATE_READ = 2'd2;
  localparam logic [1:0] SLOT_HOLD_WRITE = 2'd3;
  localparam int COUNTERS = 13;

  logic         request_seen;
  logic         decoding;
  logic         waiting;
  logic         access_write;
  logic [15:2]  access_address;
  logic [31:0]  access_wdata;
  logic [3:0]   access_wstrb;
  logic [127:0] staging;
  logic [31:0]  counter [COUNTERS];
  logic         counter_freeze;

  // Decode the captured address
  logic select_identity;
  logic select_parameters;
  logic select_skew;
  logic select_interval;
  logic select_class_valid;
  logic select_hold;
  logic select_freeze;
  logic select_counter;
  logic select_state;
  logic select_edit;
  logic select_template;
  logic mapped;
  logic needs_slot;
  logic needs_commit;
  logic needs_table;
  logic [3:0] counter_index;

  assign select_identity = access_address[15:2] == 14'h0000;
  assign select_parameters = access_address[15:2] == 14'h0001;
  assign select_skew = access_address[15:2] == 14'h0002;
  assign select_interval = access_address[15:2] == 14'h0003;
  assign select_class_valid = access_address[15:2] == 14'h0004;
  assign select_hold = access_address[15:2] == 14'h0005;
  assign select_freeze = access_address[15:2] == 14'h0006;
  assign counter_index = access_address[5:2];
  assign select_counter = access_address[15:6] == 10'h004 && counter_index < 4'(COUNTERS);
  assign select_state = access_address[15:11] == 5'b00010;
  assign select_edit = access_address[15:9] == 7'b0010000;
  assign select_template = access_address[15];
  assign mapped = select_identity || select_parameters || select_skew || select_interval || select_class_valid || select_hold || select_freeze || select_counter || select_state || select_edit || select_template;
  assign needs_slot = select_state || (select_template && !access_write) || (select_hold && access_write);
  assign needs_commit = select_template && access_write && access_address[3:2] == 2'd3;
  assign needs_table = select_edit && !access_write;

  // Merge write data into a word under its strobes
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge[8 * lane +: 8] = strobe[lane] ? data[8 * lane +: 8] : old[8 * lane +: 8];
    end
  endfunction

  // Follow the request toggle
  logic finish;
  logic [31:0] read_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !axi_reset_n) begin
      request_seen <= 1'b0;
    end else if (!decoding && !waiting && request_toggle != request_seen) begin
      request_seen <= request_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      decoding <= 1'b0;
    end else begin
      decoding <= axi_reset_n && !decoding && !waiting && request_toggle != request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!decoding && !waiting) begin
      access_write <= request_write;
      access_address <= request_address[15:2];
      access_wdata <= request_wdata;
      access_wstrb <= request_wstrb;
    end
  end

  // Wait for the pipeline slot, the lane commit or the edit table
  logic table_request;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      waiting <= 1'b0;
      slot_request <= 1'b0;
      commit_request <= 1'b0;
      table_request <= 1'b0;
    end else begin
      if (decoding && mapped && needs_slot) begin
        waiting <= 1'b1;
        slot_request <= 1'b1;
      end
      if (decoding && mapped && needs_commit) begin
        waiting <= 1'b1;
        commit_request <= 1'b1;
      end
      if (slot_request && slot_done) begin
        waiting <= 1'b0;
        slot_request <= 1'b0;
      end
      if (commit_request && commit_done) begin
        waiting <= 1'b0;
        commit_request <= 1'b0;
      end
      if (decoding && mapped && needs_table) begin
        waiting <= 1'b1;
        table_request <= 1'b1;
      end
      if (table_request && table_read_done) begin
        waiting <= 1'b0;
        table_request <= 1'b0;
      end
    end
  end

  assign slot_lane = access_address[5:4];
  assign slot_word = access_address[3:2];
  assign commit_context = access_address[14:6];
  assign commit_lane = access_address[5:4];

  // Register the slot's fields with the request, away from the fanout of the write data
  always_ff @(posedge clk_core) begin
    if (decoding) begin
      slot_wdata <= access_wdata;
      slot_wstrb <= access_wstrb;
      slot_context <= access_address[10:2];
      slot_kind <= SLOT_STATE_READ;
      if (select_state && access_write) begin
        slot_kind <= SLOT_STATE_WRITE;
      end
      if (select_template) begin
        slot_context <= access_address[14:6];
        slot_kind <= SLOT_TEMPLATE_READ;
      end
      if (select_hold) begin
        slot_context <= access_wdata[8:0];
        slot_kind <= SLOT_HOLD_WRITE;
      end
    end
  end

  // Read the selected register
  always_comb begin
    read_data = '0;
    if (select_identity) begin
      read_data = IDENTITY;
    end
    if (select_parameters) begin
      read_data[3:0] = 4'(EDITS);
    end
    if (select_skew) begin
      read_data[7:0] = skew_timeout;
    end
    if (select_interval) begin
      read_data[15:0] = resync_interval;
    end
    if (select_class_valid) begin
      read_data[15:0] = class_valid;
    end
    if (select_hold) begin
      read_data[31] = hold_valid;
      read_data[8:0] = hold_context;
    end
    if (select_freeze) begin
      read_data[0] = counter_freeze;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (select_counter && counter_index == 4'(index)) begin
        read_data = counter[index];
      end
    end
    if (select_edit) begin
      read_data = table_rdata;
    end
  end

  // Answer on the acknowledge toggle
  logic refused;

  assign refused = (slot_request && slot_done && slot_error) || (commit_request && commit_done && commit_error);
  assign finish = (decoding && !(mapped && (needs_slot || needs_commit || needs_table))) || (slot_request && slot_done) || (commit_request && commit_done) || (table_request && table_read_done);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !axi_reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (finish) begin
      acknowledge_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge_response <= RESPONSE_OKAY;
    end else if (refused) begin
      acknowledge_response <= RESPONSE_SLVERR;
    end else if (finish) begin
      acknowledge_response <= mapped ? RESPONSE_OKAY : RESPONSE_DECERR;
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_request && slot_done) begin
      acknowledge_rdata <= slot_rdata;
    end else if (finish) begin
      acknowledge_rdata <= access_write ? 32'd0 : read_data;
    end
  end

  // Control registers
  logic register_write;

  assign register_write = decoding && access_write;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      skew_timeout <= 8'd16;
      resync_interval <= 16'd64;
      counter_freeze <= 1'b0;
    end else begin
      if (register_write && select_skew && access_wstrb[0]) begin
        skew_timeout <= access_wdata[7:0];
      end
      if (register_write && select_interval) begin
        resync_interval <= 16'(merge({16'd0, resync_interval}, access_wdata, access_wstrb));
      end
      if (register_write && select_freeze && access_wstrb[0]) begin
        counter_freeze <= access_wdata[0];
      end
    end
  end

  // Drop the events of frozen cycles
  logic [12:0] counting;

  assign counting = counter_increment & ~{13{counter_freeze}};

  // Event counters
  always_ff @(posedge clk_core) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_core_n) begin
        counter[index] <= '0;
      end else if (register_write && select_counter && counter_index == 4'(index) && access_wstrb != 4'd0) begin
        counter[index] <= 32'(counting[index]);
      end else if (counting[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Edit table and class valid bits
  assign table_write = register_write && select_edit;
  assign table_class = access_address[8:5];
  assign table_edit = access_address[4:2];
  assign table_wdata = access_wdata;
  assign table_wstrb = access_wstrb;
  assign class_valid_write = register_write && select_class_valid;
  assign class_valid_wdata = access_wdata[15:0];
  assign class_valid_wstrb = access_wstrb[1:0];

  // Collect a template lane in the staging register
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      staging <= '0;
    end else if (register_write && select_template) begin
      for (int word = 0; word < 4; word++) begin
        if (access_address[3:2] == 2'(word)) begin
          staging[32 * word +: 32] <= merge(staging[32 * word +: 32], access_wdata, access_wstrb);
        end
      end
    end
  end

  assign commit_data = staging;

endmodule
