// Header assembly and egress

module hdc_assemble (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  output logic              stall,
  input  logic [3:0]        plane_read_valid,
  input  logic [3:0]        plane_read_row,
  input  logic [3:0][511:0] plane_read_data,
  output logic [127:0]      beat0,
  output logic [511:0]      refresh_template,
  input  logic              cell_check,
  input  logic              send_valid,
  input  logic              send_refresh,
  input  logic [6:0]        send_header_length,
  input  logic [6:0]        send_payload_length,
  input  logic              header_valid,
  input  logic              header_class_invalid,
  input  logic [511:0]      header,
  output logic              egress_valid,
  input  logic              egress_ready,
  output logic [1023:0]     egress_data,
  output logic              egress_first,
  output logic              egress_last,
  output logic [6:0]        egress_empty,
  output logic              count_cells_out,
  output logic              count_class
);

  logic run;

  assign run = !stall;

  // Select the row per column of planes, then between columns
  logic [511:0] west_row;
  logic [511:0] east_row;
  logic [511:0] read_row;
  logic         row_arrived;
  logic         row_second;

  assign west_row = plane_read_valid[0] ? plane_read_data[0] : plane_read_data[1];
  assign east_row = plane_read_valid[2] ? plane_read_data[2] : plane_read_data[3];
  assign read_row = (plane_read_valid[0] || plane_read_valid[1]) ? west_row : east_row;
  assign row_arrived = plane_read_valid != 4'b0000;
  assign row_second = (plane_read_valid & plane_read_row) != 4'b0000;

  // Capture both rows whatever the stall
  logic [511:0] row0;
  logic [511:0] row1;
  logic         row0_clock;
  logic         row1_clock;

  hdc_clock_gate u_row0_gate (
    .clk         (clk),
    .enable      (row_arrived && !row_second),
    .test_enable (test_enable),
    .gated_clk   (row0_clock)
  );

  hdc_clock_gate u_row1_gate (
    .clk         (clk),
    .enable      (row_arrived && row_second),
    .test_enable (test_enable),
    .gated_clk   (row1_clock)
  );

  always_ff @(posedge row0_clock) begin
    row0 <= read_row;
  end

  always_ff @(posedge row1_clock) begin
    row1 <= read_row;
  end

  assign beat0 = row0[127:0];

  // Keep the rest of row 0 past the check
  // The next cell's row 0 lands in the capture register one cycle later, even in a stall.
  logic [383:0] row0_rest;
  logic         row0_rest_clock;

  hdc_clock_gate u_row0_rest_gate (
    .clk         (clk),
    .enable      (run && cell_check),
    .test_enable (test_enable),
    .gated_clk   (row0_rest_clock)
  );

  always_ff @(posedge row0_rest_clock) begin
    row0_rest <= row0[511:128];
  end

  assign refresh_template = {row1[127:0], row0_rest};

  // Stage 1, rotate the payload by the header length, coarse steps
  // Rotating within one beat leaves the bytes of a second beat below the header.
  logic [1023:0] payload;
  logic [6:0]    shift;
  logic [1023:0] after64;
  logic [1023:0] after32;
  logic [1023:0] after16;
  logic [1023:0] after8;
  logic [7:0]    total;

  assign payload = {128'd0, row1, row0_rest};
  assign shift = send_refresh ? 7'd0 : send_header_length;
  assign after64 = shift[6] ? {payload[511:0], payload[1023:512]} : payload;
  assign after32 = shift[5] ? {after64[767:0], after64[1023:768]} : after64;
  assign after16 = shift[4] ? {after32[895:0], after32[1023:896]} : after32;
  assign after8 = shift[3] ? {after16[959:0], after16[1023:960]} : after16;
  assign total = {1'b0, send_header_length} + {1'b0, send_payload_length};

  logic          stage1_valid;
  logic          stage1_refresh;
  logic [2:0]    stage1_shift;
  logic [6:0]    stage1_header_length;
  logic [7:0]    stage1_total;
  logic [1023:0] stage1_payload;
  logic          stage1_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (run) begin
      stage1_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run && send_valid) begin
      stage1_refresh <= send_refresh;
      stage1_shift <= shift[2:0];
      stage1_header_length <= send_header_length;
      stage1_total <= total;
    end
  end

  hdc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (run && send_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_payload <= after8;
  end

  // Stage 2, wait for the delta engine
  logic       stage2_valid;
  logic       stage2_refresh;
  logic [2:0] stage2_shift;
  logic [6:0] stage2_header_length;
  logic [7:0] stage2_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (run) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run && stage1_valid) begin
      stage2_refresh <= stage1_refresh;
      stage2_shift <= stage1_shift;
      stage2_header_length <= stage1_header_length;
      stage2_total <= stage1_total;
    end
  end

  // Stage 3, fine steps of the rotation, header mask and framing
  logic [1023:0] after4;
  logic [1023:0] after2;
  logic [1023:0] after1;
  logic [63:0]   mask;

  assign after4 = stage2_shift[2] ? {stage1_payload[991:0], stage1_payload[1023:992]} : stage1_payload;
  assign after2 = stage2_shift[1] ? {after4[1007:0], after4[1023:1008]} : after4;
  assign after1 = stage2_shift[0] ? {after2[1015:0], after2[1023:1016]} : after2;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      mask[position] = !stage2_refresh && 7'(position) < stage2_header_length;
    end
  end

  logic          stage3_valid;
  logic          stage3_refresh;
  logic [63:0]   stage3_mask;
  logic          stage3_two_beats;
  logic [6:0]    stage3_empty;
  logic [1023:0] stage3_payload;
  logic          stage3_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (run) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run && stage2_valid) begin
      stage3_refresh <= stage2_refresh;
      stage3_mask <= mask;
      stage3_two_beats <= stage2_total > 8'd128;
      stage3_empty <= 7'(8'd0 - stage2_total);
    end
  end

  hdc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (run && stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_payload <= after1;
  end

  // Drop a cell of an invalid class here, after the delta engine
  logic class_drop;
  logic send_now;

  assign class_drop = !stage3_refresh && header_class_invalid;
  assign send_now = run && stage3_valid && !class_drop;

  // Send the second beat in the next cycle, from the same register
  logic          second_pending;
  logic [6:0]    second_empty;
  logic          second_now;

  assign second_now = run && second_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else if (run) begin
      second_pending <= send_now && stage3_two_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (send_now && stage3_two_beats) begin
      second_empty <= stage3_empty;
    end
  end

  // Merge the header into the first beat
  // The second beat's bytes sit under the header in the same register, so the merge is off for it.
  logic          push;
  logic [1023:0] push_data;
  logic          push_first;
  logic          push_last;
  logic [6:0]    push_empty;

  always_comb begin
    push_data = stage3_payload;
    for (int position = 0; position < 64; position++) begin
      if (stage3_mask[position] && !second_pending) begin
        push_data[8 * position +: 8] = header[8 * position +: 8];
      end
    end
  end

  assign push = send_now || second_now;
  assign push_first = !second_now;
  assign push_last = second_now || !stage3_two_beats;
  assign push_empty = second_now ? second_empty : stage3_two_beats ? 7'd0 : stage3_empty;

  // Egress buffer, output register and one skid entry
  logic          pop;
  logic          skid_valid;
  logic [1023:0] skid_data;
  logic          skid_first;
  logic          skid_last;
  logic [6:0]    skid_empty;
  logic          load_output;
  logic          load_skid;
  logic          output_valid_next;
  logic          skid_valid_next;
  logic          output_clock;
  logic          skid_clock;

  assign pop = egress_valid && egress_ready;
  assign load_output = pop ? (skid_valid || push) : (!egress_valid && push);
  assign load_skid = push && egress_valid && !pop;
  assign output_valid_next = push || skid_valid || (egress_valid && !pop);
  assign skid_valid_next = (skid_valid && !pop) || load_skid;

  // Stall when the skid entry will be full, so the frozen pipeline pushes nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      skid_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      egress_valid <= output_valid_next;
      skid_valid <= skid_valid_next;
      stall <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_first <= 1'b0;
      egress_last <= 1'b0;
      egress_empty <= 7'd0;
    end else if (load_output) begin
      egress_first <= skid_valid ? skid_first : push_first;
      egress_last <= skid_valid ? skid_last : push_last;
      egress_empty <= skid_valid ? skid_empty : push_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_first <= 1'b0;
      skid_last <= 1'b0;
      skid_empty <= 7'd0;
    end else if (load_skid) begin
      skid_first <= push_first;
      skid_last <= push_last;
      skid_empty <= push_empty;
    end
  end

  hdc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  hdc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    egress_data <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
  end

  // Count cells out and class drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_cells_out <= 1'b0;
      count_class <= 1'b0;
    end else begin
      count_cells_out <= pop && egress_last;
      count_class <= run && stage3_valid && class_drop;
    end
  end

  // Check the buffer bound and the delta engine alignment
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && skid_valid));
      if (run) begin
        assert (header_valid == (stage3_valid && !stage3_refresh));
      end
    end
  end

endmodule
