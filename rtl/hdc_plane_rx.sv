// Plane receive

module hdc_plane_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         run,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         descriptor_push,
  output logic         descriptor_drop,
  output logic [15:0]  descriptor_timestamp,
  output logic [8:0]   descriptor_context,
  output logic [1:0]   descriptor_kind,
  output logic         cell_complete,
  output logic         framing_error,
  input  logic         read_start,
  output logic         read_valid,
  output logic         read_row,
  output logic [511:0] read_data
);

  localparam int CELLS = 32;

  // Receive state
  logic [2:0] beat;
  logic       discard;
  logic [4:0] write_slot;
  logic [4:0] cell_slot;
  logic [5:0] occupancy;
  logic       fill_row;

  // Write queue, two rows
  logic [1:0] pending;
  logic [1:0] pending_last;
  logic [5:0] pending_address [2];
  logic       queue_head;
  logic [127:0] row_beat [2][4];

  // Read state
  logic [4:0] read_slot;
  logic       row1_wait;

  // Decode the accepted beat
  logic accept;
  logic beat_store;
  logic cell_open;
  logic early_last;
  logic missing_last;
  logic row_done;
  logic cell_drop;

  assign accept = beat_valid && beat_ready;
  assign beat_store = accept && !discard;
  assign cell_open = beat_store && beat == 3'd0 && !beat_last;
  assign early_last = beat_store && beat != 3'd7 && beat_last;
  assign missing_last = beat_store && beat == 3'd7 && !beat_last;
  assign row_done = beat_store && beat[1:0] == 2'd3 && !early_last && !missing_last;
  assign cell_drop = (early_last && beat != 3'd0) || missing_last;

  // Track beats, framing and discard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
      discard <= 1'b1;
    end else if (accept) begin
      if (discard) begin
        discard <= !beat_last;
      end else if (early_last || missing_last) begin
        beat <= 3'd0;
        discard <= missing_last;
      end else begin
        beat <= beat + 3'd1;
      end
    end
  end

  // Allocate and rewind cell slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 5'd0;
      cell_slot <= 5'd0;
    end else if (cell_open) begin
      cell_slot <= write_slot;
      write_slot <= write_slot + 5'd1;
    end else if (cell_drop) begin
      write_slot <= cell_slot;
    end
  end

  // Store beats into the row being filled, one gate per beat
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic beat_clock;

      hdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_store && fill_row == 1'(row) && beat[1:0] == 2'(slot)),
        .test_enable (test_enable),
        .gated_clk   (beat_clock)
      );

      logic [127:0] beat_value;

      always_ff @(posedge beat_clock) begin
        beat_value <= beat_data;
      end

      assign row_beat[row][slot] = beat_value;
    end
  end

  // Choose between read and queued write
  logic read_now;
  logic read_row_now;
  logic write_now;
  logic [5:0] read_address;

  assign read_now = read_start || (row1_wait && run);
  assign read_row_now = !read_start;
  assign read_address = {read_slot, read_row_now};
  assign write_now = !read_now && pending[queue_head];

  // Queue finished rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      fill_row <= 1'b0;
      queue_head <= 1'b0;
    end else begin
      if (row_done) begin
        fill_row <= !fill_row;
      end
      if (write_now) begin
        queue_head <= !queue_head;
      end
      for (int row = 0; row < 2; row++) begin
        if (row_done && fill_row == 1'(row)) begin
          pending[row] <= 1'b1;
        end else if (write_now && queue_head == 1'(row)) begin
          pending[row] <= 1'b0;
        end
      end
    end
  end

  // Record each queued row's address
  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (row_done && fill_row == 1'(row)) begin
        pending_address[row] <= {cell_slot, beat[2]};
        pending_last[row] <= beat[2];
      end
    end
  end

  // Sequence the two row reads of a cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 5'd0;
      row1_wait <= 1'b0;
    end else if (read_start) begin
      row1_wait <= 1'b1;
    end else if (row1_wait && run) begin
      row1_wait <= 1'b0;
      read_slot <= read_slot + 5'd1;
    end
  end

  // Count cells held, from beat 0 to the read of row 1
  // A stall can hold row 1 back for many cycles after the issue, so the slot is freed only then.
  logic [5:0] occupancy_base;
  logic [5:0] occupancy_next;

  assign occupancy_base = occupancy - 6'(row1_wait && run);

  always_comb begin
    occupancy_next = occupancy_base;
    if (cell_open) begin
      occupancy_next = occupancy_base + 6'd1;
    end
    if (cell_drop) begin
      occupancy_next = occupancy_base - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 6'd0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  // Work out ready for each outcome of the port's beat, so the port only selects
  logic [1:0] pending_base;
  logic       ready_idle;
  logic       last_row_done;
  logic [1:0] last_pending;
  logic       last_drop;
  logic       ready_last;
  logic       more_row_done;
  logic [1:0] more_pending;
  logic       more_open;
  logic       more_drop;
  logic [2:0] more_beat;
  logic [5:0] more_occupancy;
  logic       ready_more;

  always_comb begin
    pending_base = pending;
    if (write_now) begin
      pending_base[queue_head] = 1'b0;
    end
  end

  assign ready_idle = !pending_base[fill_row] && !(beat == 3'd0 && occupancy_base == 6'(CELLS));

  // Sample a beat with last
  assign last_row_done = beat == 3'd7;
  assign last_drop = beat != 3'd7 && beat != 3'd0;
  assign last_pending = pending_base | ({1'b0, last_row_done} << fill_row);
  assign ready_last = !last_pending[fill_row ^ last_row_done] && !(last_drop ? occupancy_base - 6'd1 == 6'(CELLS) : occupancy_base == 6'(CELLS));

  // Sample a beat without last
  assign more_row_done = beat == 3'd3;
  assign more_open = beat == 3'd0;
  assign more_drop = beat == 3'd7;
  assign more_beat = more_drop ? 3'd0 : beat + 3'd1;
  assign more_pending = pending_base | ({1'b0, more_row_done} << fill_row);
  assign more_occupancy = more_open ? occupancy_base + 6'd1 : more_drop ? occupancy_base - 6'd1 : occupancy_base;
  assign ready_more = !more_pending[fill_row ^ more_row_done] && !(more_beat == 3'd0 && more_occupancy == 6'(CELLS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else if (beat_store) begin
      beat_ready <= beat_last ? ready_last : ready_more;
    end else begin
      beat_ready <= ready_idle;
    end
  end

  // Capture the descriptor at beat 0
  logic descriptor_clock;

  hdc_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (cell_open),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    descriptor_kind <= beat_data[1:0];
    descriptor_context <= beat_data[10:2];
    descriptor_timestamp <= beat_data[42:27];
  end

  // Report descriptor, drop, completion and framing events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_push <= 1'b0;
      descriptor_drop <= 1'b0;
      cell_complete <= 1'b0;
      framing_error <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      descriptor_push <= cell_open;
      descriptor_drop <= cell_drop;
      cell_complete <= write_now && pending_last[queue_head];
      framing_error <= early_last || missing_last;
      read_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_row <= read_row_now;
    end
  end

  // Plane buffer, low and high halves of each row
  logic         sram_ce;
  logic [5:0]   sram_address;
  logic [511:0] sram_wdata;

  assign sram_ce = read_now || write_now;
  assign sram_address = read_now ? read_address : pending_address[queue_head];
  assign sram_wdata = queue_head ? {row_beat[1][3], row_beat[1][2], row_beat[1][1], row_beat[1][0]} : {row_beat[0][3], row_beat[0][2], row_beat[0][1], row_beat[0][0]};

  hdc_sram_64x256 u_buffer_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_now),
    .addr  (sram_address),
    .wdata (sram_wdata[255:0]),
    .rdata (read_data[255:0])
  );

  hdc_sram_64x256 u_buffer_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_now),
    .addr  (sram_address),
    .wdata (sram_wdata[511:256]),
    .rdata (read_data[511:256])
  );

  // Check the read sequence and the buffer bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_start && row1_wait));
      assert (occupancy <= 6'(CELLS));
    end
  end

endmodule
