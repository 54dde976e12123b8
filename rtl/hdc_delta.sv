// Delta engine

module hdc_delta #(
  parameter int EDITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         run,
  input  logic         table_write,
  input  logic [3:0]   table_class,
  input  logic [2:0]   table_edit,
  // Entry bits 31:20 read as zero, so their data and strobe are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  table_wdata,
  input  logic [3:0]   table_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  table_rdata,
  output logic         table_read_done,
  input  logic         class_valid_write,
  input  logic [15:0]  class_valid_wdata,
  input  logic [1:0]   class_valid_wstrb,
  output logic [15:0]  class_valid,
  input  logic         cell_check,
  input  logic         in_valid,
  input  logic [511:0] in_template,
  input  logic [6:0]   in_header_length,
  input  logic [6:0]   in_payload_length,
  input  logic [3:0]   in_class,
  input  logic [77:0]  in_delta,
  output logic         out_valid,
  output logic         out_class_invalid,
  output logic [511:0] out_header
);

  localparam logic [2:0] KIND_INCREMENT = 3'd1;
  localparam logic [2:0] KIND_LENGTH = 3'd2;
  localparam logic [2:0] KIND_REPLACE = 3'd3;
  localparam logic [2:0] KIND_CHECKSUM = 3'd4;

  localparam int LEAVES = 1 << $clog2(EDITS);
  localparam int NODES = LEAVES / 2;

  // Add two ones' complement words
  function automatic logic [15:0] ones_add(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, left} + {1'b0, right};
    plus_one = left + right + 16'd1;
    ones_add = plain[16] ? plus_one[15:0] : plain[15:0];
  endfunction

  // Compress three words to sum and carry, modulo 2^16 - 1
  function automatic logic [31:0] ones_compress(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    ones_compress = {carry[14:0], carry[15], sum};
  endfunction

  // Compress two sum and carry pairs to one
  function automatic logic [31:0] ones_merge(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] partial;
    partial = ones_compress(left[15:0], left[31:16], right[15:0]);
    ones_merge = ones_compress(partial[15:0], partial[31:16], right[31:16]);
  endfunction

  // Swap bytes for an odd offset
  function automatic logic [15:0] align_word(input logic [15:0] word, input logic odd);
    align_word = odd ? {word[7:0], word[15:8]} : word;
  endfunction

  // Edit table, one clock gate per byte lane
  logic [19:0] edit_table [16][EDITS];

  for (genvar class_index = 0; class_index < 16; class_index++) begin : g_class
    for (genvar edit = 0; edit < EDITS; edit++) begin : g_edit
      logic       entry_selected;
      logic [2:0] lane_clock;
      logic [7:0] low;
      logic [7:0] middle;
      logic [3:0] high;

      assign entry_selected = table_write && table_class == 4'(class_index) && table_edit == 3'(edit);

      for (genvar lane = 0; lane < 3; lane++) begin : g_lane
        hdc_clock_gate u_gate (
          .clk         (clk),
          .enable      (entry_selected && table_wstrb[lane]),
          .test_enable (test_enable),
          .gated_clk   (lane_clock[lane])
        );
      end

      always_ff @(posedge lane_clock[0]) begin
        low <= table_wdata[7:0];
      end

      always_ff @(posedge lane_clock[1]) begin
        middle <= table_wdata[15:8];
      end

      always_ff @(posedge lane_clock[2]) begin
        high <= table_wdata[19:16];
      end

      assign edit_table[class_index][edit] = {high, middle, low};
    end
  end

  // Class valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= '0;
    end else if (class_valid_write) begin
      if (class_valid_wstrb[0]) begin
        class_valid[7:0] <= class_valid_wdata[7:0];
      end
      if (class_valid_wstrb[1]) begin
        class_valid[15:8] <= class_valid_wdata[15:8];
      end
    end
  end

  // Select the class of the cell at the check, else the class that software reads
  logic        sample;
  logic [3:0]  select_class;
  logic [19:0] selected [EDITS];
  logic [19:0] read_entry;

  assign sample = run && cell_check;
  assign select_class = sample ? in_class : table_class;

  always_comb begin
    read_entry = '0;
    for (int edit = 0; edit < EDITS; edit++) begin
      selected[edit] = edit_table[select_class][edit];
      if (table_edit == 3'(edit)) begin
        read_entry = selected[edit];
      end
    end
  end

  // Return the software read in a cycle that no cell uses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_done <= 1'b0;
    end else begin
      table_read_done <= !sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!sample) begin
      table_rdata <= {12'd0, read_entry};
    end
  end

  // Stage 1, class entries, delta area and template
  logic         stage1_valid;
  logic         stage1_class_invalid;
  logic [19:0]  stage1_entry [EDITS];
  logic [77:0]  stage1_delta;
  logic [7:0]   stage1_length;
  logic [511:0] stage1_template;
  logic         stage1_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (run) begin
      stage1_valid <= in_valid;
    end
  end

  hdc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (run && in_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_class_invalid <= !class_valid[in_class];
    stage1_entry <= selected;
    stage1_delta <= in_delta;
    stage1_length <= {1'b0, in_header_length} + {1'b0, in_payload_length};
    stage1_template <= in_template;
  end

  // Decode the entries and place each edit in the delta area
  logic [2:0] kind [EDITS];
  logic [1:0] width_code [EDITS];
  logic [5:0] offset [EDITS];
  logic [7:0] adjust [EDITS];
  logic [4:0] consumed [EDITS];
  logic [4:0] delta_shift [EDITS];

  always_comb begin
    for (int edit = 0; edit < EDITS; edit++) begin
      kind[edit] = stage1_entry[edit][2:0];
      width_code[edit] = stage1_entry[edit][4:3];
      offset[edit] = stage1_entry[edit][10:5];
      adjust[edit] = stage1_entry[edit][19:12];
      consumed[edit] = 5'd0;
      if (kind[edit] == KIND_INCREMENT) begin
        consumed[edit] = 5'd1;
      end
      if (kind[edit] == KIND_REPLACE) begin
        consumed[edit] = 5'(width_code[edit]) + 5'd1;
      end
    end
    for (int edit = 0; edit < EDITS; edit++) begin
      delta_shift[edit] = 5'(width_code[edit]);
      for (int earlier = 0; earlier < edit; earlier++) begin
        delta_shift[edit] = delta_shift[edit] + consumed[earlier];
      end
    end
  end

  // Extract each template window, first an 8-byte block and then the bytes
  logic [7:0]  template_byte [72];
  logic [7:0]  block [EDITS][11];
  logic [31:0] window [EDITS];

  always_comb begin
    for (int position = 0; position < 72; position++) begin
      template_byte[position] = position < 64 ? stage1_template[8 * position +: 8] : 8'd0;
    end
    for (int edit = 0; edit < EDITS; edit++) begin
      for (int index = 0; index < 11; index++) begin
        block[edit][index] = 8'd0;
        for (int block_index = 0; block_index < 8; block_index++) begin
          if (offset[edit][5:3] == 3'(block_index)) begin
            block[edit][index] = template_byte[8 * block_index + index];
          end
        end
      end
      window[edit] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int start = 0; start < 8; start++) begin
          if (offset[edit][2:0] == 3'(start)) begin
            window[edit][31 - 8 * lane -: 8] = block[edit][start + lane];
          end
        end
      end
    end
  end

  // Mark the bytes of each field that fall inside the template
  logic       writes [EDITS];
  logic       checksum [EDITS];
  logic       covered [EDITS];
  logic [2:0] field_bytes [EDITS];
  logic [3:0] keep [EDITS];
  logic       dropped [EDITS];
  logic       counted [EDITS];

  always_comb begin
    for (int edit = 0; edit < EDITS; edit++) begin
      checksum[edit] = kind[edit] == KIND_CHECKSUM;
      covered[edit] = stage1_entry[edit][11] && (kind[edit] == KIND_INCREMENT || kind[edit] == KIND_LENGTH || kind[edit] == KIND_REPLACE);
      writes[edit] = kind[edit] == KIND_INCREMENT || kind[edit] == KIND_LENGTH || kind[edit] == KIND_REPLACE || checksum[edit];
      field_bytes[edit] = checksum[edit] ? 3'd2 : 3'(width_code[edit]) + 3'd1;
      for (int position = 0; position < 4; position++) begin
        keep[edit][position] = 3'(position) < field_bytes[edit] && 7'(offset[edit]) + 7'(position) < 7'd64;
      end
      dropped[edit] = 7'(offset[edit]) + 7'(field_bytes[edit]) > 7'd64;
      counted[edit] = covered[edit] && !(kind[edit] == KIND_INCREMENT && dropped[edit]);
    end
  end

  // Build the operand of each edit
  logic [127:0] delta_extended;
  logic [127:0] delta_shifted [EDITS];
  logic [31:0]  length_value [EDITS];
  logic [31:0]  operand [EDITS];

  assign delta_extended = {26'd0, stage1_delta, 24'd0};

  always_comb begin
    for (int edit = 0; edit < EDITS; edit++) begin
      delta_shifted[edit] = delta_extended >> {delta_shift[edit], 3'b000};
      length_value[edit] = 32'(stage1_length) + {{24{adjust[edit][7]}}, adjust[edit]};
      operand[edit] = delta_shifted[edit][31:0];
      if (kind[edit] == KIND_INCREMENT) begin
        operand[edit] = delta_shifted[edit][31:0] & (32'h0000_00ff << {~width_code[edit], 3'b000});
      end
      if (kind[edit] == KIND_LENGTH) begin
        operand[edit] = length_value[edit] << {~width_code[edit], 3'b000};
      end
    end
  end

  // Stage 2, windows and operands
  logic        stage2_valid;
  logic        stage2_class_invalid;
  logic        stage2_increment [EDITS];
  logic [3:0]  stage2_keep [EDITS];
  logic [3:0]  stage2_new_keep [EDITS];
  logic [3:0]  stage2_old_keep [EDITS];
  logic        stage2_carry_counted [EDITS];
  logic [31:0] stage2_window [EDITS];
  logic [31:0] stage2_operand [EDITS];
  logic        stage2_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (run) begin
      stage2_valid <= stage1_valid;
    end
  end

  hdc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (run && stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_class_invalid <= stage1_class_invalid;
    for (int edit = 0; edit < EDITS; edit++) begin
      stage2_increment[edit] <= kind[edit] == KIND_INCREMENT;
      stage2_keep[edit] <= keep[edit];
      stage2_new_keep[edit] <= counted[edit] ? keep[edit] : 4'b0000;
      stage2_old_keep[edit] <= counted[edit] && kind[edit] != KIND_INCREMENT ? keep[edit] : 4'b0000;
      stage2_carry_counted[edit] <= counted[edit] && kind[edit] == KIND_INCREMENT;
      stage2_window[edit] <= window[edit];
      stage2_operand[edit] <= operand[edit];
    end
  end

  // Hold the template for the write-back until the cell after next replaces it
  logic [511:0] held_template;
  logic         held_clock;

  hdc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (run && stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_template <= stage1_template;
  end

  // Compute new fields and checksum terms
  // Stage 1 holds a cell for two cycles, so its decoded entries serve this step too.
  logic [31:0] new_window [EDITS];
  logic        carry_out [EDITS];
  logic [31:0] keep_mask [EDITS];
  logic [31:0] new_mask [EDITS];
  logic [31:0] old_mask [EDITS];
  logic [31:0] new_kept [EDITS];
  logic [31:0] old_kept [EDITS];
  logic [15:0] term [EDITS][4];
  logic [31:0] old_field [EDITS];
  logic        new_zero [EDITS];
  logic        old_negative_zero [EDITS];
  logic        zero_case [EDITS];

  always_comb begin
    for (int edit = 0; edit < EDITS; edit++) begin
      {carry_out[edit], new_window[edit]} = {1'b0, stage2_window[edit]} + {1'b0, stage2_operand[edit]};
      if (!stage2_increment[edit]) begin
        new_window[edit] = stage2_operand[edit];
      end

      for (int position = 0; position < 4; position++) begin
        keep_mask[edit][31 - 8 * position -: 8] = {8{stage2_keep[edit][position]}};
        new_mask[edit][31 - 8 * position -: 8] = {8{stage2_new_keep[edit][position]}};
        old_mask[edit][31 - 8 * position -: 8] = {8{stage2_old_keep[edit][position]}};
      end

      // An increment changes the sum by its operand less the lost carry, so its terms skip the adder.
      // A term of 16'hffff adds nothing, so uncounted bytes are masked rather than selected.
      new_kept[edit] = stage2_operand[edit] & new_mask[edit];
      old_kept[edit] = stage2_window[edit] & old_mask[edit];
      term[edit][0] = new_kept[edit][31:16];
      term[edit][1] = new_kept[edit][15:0];
      term[edit][2] = ~old_kept[edit][31:16];
      term[edit][3] = ~(old_kept[edit][15:0] | {15'd0, stage2_carry_counted[edit] && carry_out[edit]});
      for (int part = 0; part < 4; part++) begin
        term[edit][part] = align_word(term[edit][part], offset[edit][0]);
      end

      // Mark an edit whose old sum is negative zero and whose new bytes are all zero
      old_field[edit] = stage2_window[edit] & keep_mask[edit];
      new_zero[edit] = (new_window[edit] & keep_mask[edit]) == 32'd0;
      old_negative_zero[edit] = old_field[edit][31:16] == ~old_field[edit][15:0] || old_field[edit] == 32'hffff_ffff;
      zero_case[edit] = !covered[edit] || (new_zero[edit] && old_negative_zero[edit]);
    end
  end

  // Sum the terms of each edit, then of each pair of edits
  logic [31:0] leaf [LEAVES];
  logic [31:0] node [NODES];
  logic        all_zero_case;

  always_comb begin
    leaf = '{default: '0};
    for (int edit = 0; edit < EDITS; edit++) begin
      leaf[edit] = ones_merge({term[edit][1], term[edit][0]}, {term[edit][3], term[edit][2]});
    end
    for (int index = 0; index < NODES; index++) begin
      node[index] = ones_merge(leaf[2 * index], leaf[2 * index + 1]);
    end
    all_zero_case = 1'b1;
    for (int edit = 0; edit < EDITS; edit++) begin
      all_zero_case = all_zero_case && zero_case[edit];
    end
  end

  // Stage 3, new fields and partial sums
  logic        stage3_valid;
  logic        stage3_class_invalid;
  logic        stage3_all_zero_case;
  logic [31:0] stage3_node [NODES];
  logic        stage3_writes [EDITS];
  logic        stage3_checksum [EDITS];
  logic [5:0]  stage3_offset [EDITS];
  logic [2:0]  stage3_field_bytes [EDITS];
  logic [31:0] stage3_value [EDITS];
  logic        stage3_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (run) begin
      stage3_valid <= stage2_valid;
    end
  end

  hdc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (run && stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clock)
  );

  // A checksum edit carries its old field in place of a new value.
  always_ff @(posedge stage3_clock) begin
    stage3_class_invalid <= stage2_class_invalid;
    stage3_all_zero_case <= all_zero_case;
    stage3_node <= node;
    for (int edit = 0; edit < EDITS; edit++) begin
      stage3_writes[edit] <= writes[edit];
      stage3_checksum[edit] <= checksum[edit];
      stage3_offset[edit] <= offset[edit];
      stage3_field_bytes[edit] <= field_bytes[edit];
      stage3_value[edit] <= checksum[edit] ? stage2_window[edit] : new_window[edit];
    end
  end

  // Add the old field of each checksum edit to the total
  // The terms are aligned to even offsets. A checksum field at an odd offset
  // reads its header's words with their bytes swapped, so it takes the total
  // swapped: a field byte at the parity of its offset is the high byte.
  logic [31:0] total;
  logic [15:0] checksum_old [EDITS];
  logic [31:0] checksum_pair [EDITS];

  always_comb begin
    if (NODES == 2) begin
      total = ones_merge(stage3_node[0], stage3_node[NODES - 1]);
    end else begin
      total = ones_merge(ones_merge(stage3_node[0], stage3_node[1]), ones_merge(stage3_node[NODES - 2], stage3_node[NODES - 1]));
    end
    for (int edit = 0; edit < EDITS; edit++) begin
      checksum_old[edit] = stage3_value[edit][31:16];
      checksum_pair[edit] = ones_compress(align_word(total[15:0], stage3_offset[edit][0]),
                                          align_word(total[31:16], stage3_offset[edit][0]), ~checksum_old[edit]);
    end
  end

  // Stage 4, checksum sums in carry-save form
  logic        stage4_valid;
  logic        stage4_all_ones [EDITS];
  logic [31:0] stage4_pair [EDITS];
  logic        stage4_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else if (run) begin
      stage4_valid <= stage3_valid;
    end
  end

  hdc_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (run && stage3_valid),
    .test_enable (test_enable),
    .gated_clk   (stage4_clock)
  );

  // The sum is zero only when every word was zero, so it complements to 16'hffff.
  always_ff @(posedge stage4_clock) begin
    for (int edit = 0; edit < EDITS; edit++) begin
      stage4_all_ones[edit] <= stage3_all_zero_case && checksum_old[edit] == 16'hffff;
      stage4_pair[edit] <= checksum_pair[edit];
    end
  end

  assign out_valid = stage4_valid;
  assign out_class_invalid = stage3_class_invalid;

  // Finish each checksum field
  // Stage 3 also holds a cell for two cycles, so the other fields come from there.
  logic [15:0] checksum_sum [EDITS];
  logic [31:0] final_value [EDITS];

  always_comb begin
    for (int edit = 0; edit < EDITS; edit++) begin
      checksum_sum[edit] = ones_add(stage4_pair[edit][15:0], stage4_pair[edit][31:16]);
      final_value[edit] = stage3_value[edit];
      if (stage3_checksum[edit]) begin
        if (stage4_all_ones[edit]) begin
          final_value[edit] = 32'hffff_0000;
        end else if (checksum_sum[edit] == 16'h0000) begin
          final_value[edit] = 32'h0000_0000;
        end else begin
          final_value[edit] = {~checksum_sum[edit], 16'h0000};
        end
      end
    end
  end

  // Write the fields back, higher edits first
  logic [1:0]  field_lane [EDITS][4];
  logic [7:0]  tile [EDITS][4];
  logic [63:0] covers [EDITS];
  logic [63:0] owner [EDITS];
  logic [63:0] claimed;

  always_comb begin
    for (int edit = 0; edit < EDITS; edit++) begin
      for (int lane = 0; lane < 4; lane++) begin
        field_lane[edit][lane] = 2'(lane) - stage3_offset[edit][1:0];
        tile[edit][lane] = final_value[edit][31 - 8 * int'(field_lane[edit][lane]) -: 8];
      end
      for (int position = 0; position < 64; position++) begin
        covers[edit][position] = stage3_writes[edit] && 7'(position) >= 7'(stage3_offset[edit]) && 7'(position) < 7'(stage3_offset[edit]) + 7'(stage3_field_bytes[edit]);
      end
    end
    claimed = '0;
    for (int edit = EDITS - 1; edit >= 0; edit--) begin
      owner[edit] = covers[edit] & ~claimed;
      claimed = claimed | covers[edit];
    end
    for (int position = 0; position < 64; position++) begin
      out_header[8 * position +: 8] = held_template[8 * position +: 8] & {8{!claimed[position]}};
      for (int edit = 0; edit < EDITS; edit++) begin
        out_header[8 * position +: 8] = out_header[8 * position +: 8] | (tile[edit][position % 4] & {8{owner[edit][position]}});
      end
    end
  end

endmodule
