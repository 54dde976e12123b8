// Resync requests

module hdc_resync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] resync_interval,
  input  logic        request_set,
  input  logic        request_clear,
  input  logic [8:0]  request_context,
  output logic        resync_valid,
  input  logic        resync_ready,
  output logic [15:0] resync_data,
  output logic        count_sent
);

  // Request bitmap
  logic [511:0] request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else if (request_set) begin
      request[request_context] <= 1'b1;
    end else if (request_clear) begin
      request[request_context] <= 1'b0;
    end
  end

  // Scan position, pass count and time since the last acceptance
  logic [8:0]  scan_context;
  logic [6:0]  pass_count;
  logic [15:0] since_accept;
  logic        accepted;
  logic        interval_done;
  logic        scan_hit;
  logic        scan_step;

  assign accepted = resync_valid && resync_ready;
  assign interval_done = since_accept >= resync_interval;
  assign scan_hit = request[scan_context];
  assign scan_step = accepted || (!resync_valid && !scan_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_context <= 9'd0;
      pass_count <= 7'd0;
    end else if (scan_step) begin
      scan_context <= scan_context + 9'd1;
      if (scan_context == 9'd511) begin
        pass_count <= pass_count + 7'd1;
      end
    end
  end

  // Count from 1 at the accepting edge, so a request can rise RESYNC_INTERVAL edges later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_accept <= 16'hffff;
    end else if (accepted) begin
      since_accept <= 16'd1;
    end else if (since_accept != 16'hffff) begin
      since_accept <= since_accept + 16'd1;
    end
  end

  // Present a request and hold it until accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_valid <= 1'b0;
      resync_data <= 16'd0;
    end else if (accepted) begin
      resync_valid <= 1'b0;
    end else if (!resync_valid && scan_hit && interval_done) begin
      resync_valid <= 1'b1;
      resync_data <= {pass_count, scan_context};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_sent <= 1'b0;
    end else begin
      count_sent <= accepted;
    end
  end

endmodule
