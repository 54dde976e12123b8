// Context store

module hdc_ctx_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         run,
  input  logic         pick_valid,
  input  logic [8:0]   pick_context,
  input  logic [1:0]   pick_kind,
  output logic         issue,
  input  logic         slot_request,
  input  logic [1:0]   slot_kind,
  input  logic [8:0]   slot_context,
  input  logic [1:0]   slot_lane,
  input  logic [1:0]   slot_word,
  input  logic [31:0]  slot_wdata,
  input  logic [3:0]   slot_wstrb,
  output logic         slot_done,
  output logic         slot_error,
  output logic [31:0]  slot_rdata,
  input  logic         commit_request,
  input  logic [8:0]   commit_context,
  input  logic [1:0]   commit_lane,
  input  logic [127:0] commit_data,
  output logic         commit_done,
  output logic         commit_error,
  output logic         hold_valid,
  output logic [8:0]   hold_context,
  // Timestamp, context and kind of beat 0 come from the descriptor instead
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] beat0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0] refresh_template,
  output logic         request_set,
  output logic         request_clear,
  output logic [8:0]   request_context,
  output logic         cell_check,
  output logic         delta_valid,
  output logic [511:0] delta_template,
  output logic [6:0]   delta_header_length,
  output logic [6:0]   delta_payload_length,
  output logic [3:0]   delta_class,
  output logic [77:0]  delta_delta,
  output logic         send_valid,
  output logic         send_refresh,
  output logic [6:0]   send_header_length,
  output logic [6:0]   send_payload_length,
  output logic         count_refresh_ok,
  output logic         count_gap,
  output logic         count_stale,
  output logic         count_kind,
  output logic         count_length,
  output logic         count_held
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_REFRESH = 2'd1;
  localparam logic [1:0] SLOT_STATE_READ = 2'd0;
  localparam logic [1:0] SLOT_STATE_WRITE = 2'd1;
  localparam logic [1:0] SLOT_TEMPLATE_READ = 2'd2;
  localparam logic [1:0] SLOT_HOLD_WRITE = 2'd3;

  // Merge a write into a word by byte strobes
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8 * lane +: 8] = strobe[lane] ? new_word[8 * lane +: 8] : old_word[8 * lane +: 8];
    end
  endfunction

  // Slot phase, 0 read and 1 write
  logic write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else if (run) begin
      write_phase <= !write_phase;
    end
  end

  // Give the slot to software first, then to the picked cell
  logic slot_busy;
  logic slot_release;
  logic slot_take;
  logic slot_start;

  assign slot_take = run && !write_phase && slot_request && !slot_busy;
  assign issue = run && !write_phase && pick_valid && !slot_take;
  assign slot_start = slot_take || issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      slot_release <= slot_done;
      if (slot_take) begin
        slot_busy <= 1'b1;
      end else if (slot_release) begin
        slot_busy <= 1'b0;
      end
    end
  end

  // Stage 0, read state and template
  logic [8:0] start_context;
  logic       start_software;
  logic [1:0] start_kind;
  logic       state_read;
  logic       template_read;

  assign start_software = slot_take;
  assign start_context = slot_take ? slot_context : pick_context;
  assign start_kind = slot_take ? slot_kind : pick_kind;
  assign state_read = slot_start && !(start_software && start_kind == SLOT_TEMPLATE_READ);
  assign template_read = slot_start && (!start_software || start_kind == SLOT_TEMPLATE_READ);

  // Stage 1 registers
  logic       stage1_valid;
  logic       stage1_software;
  logic [1:0] stage1_kind;
  logic [8:0] stage1_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (run) begin
      stage1_valid <= slot_start;
    end
  end

  always_ff @(posedge clk) begin
    if (run && slot_start) begin
      stage1_software <= start_software;
      stage1_kind <= start_kind;
      stage1_context <= start_context;
    end
  end

  // Capture read data in the cycle after the read, whatever the stall
  logic         state_read_done;
  logic         template_read_done;
  logic         read_bank;
  logic [31:0]  state_rdata [2];
  logic [511:0] template_rdata [2];
  logic [31:0]  state_capture;
  logic [511:0] template_capture;
  logic         template_capture_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_read_done <= 1'b0;
      template_read_done <= 1'b0;
    end else begin
      state_read_done <= state_read;
      template_read_done <= template_read;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      read_bank <= start_context[8];
    end
  end

  always_ff @(posedge clk) begin
    if (state_read_done) begin
      state_capture <= state_rdata[read_bank];
    end
  end

  hdc_clock_gate u_template_capture_gate (
    .clk         (clk),
    .enable      (template_read_done),
    .test_enable (test_enable),
    .gated_clk   (template_capture_clock)
  );

  always_ff @(posedge template_capture_clock) begin
    template_capture <= template_rdata[read_bank];
  end

  // Forwarding registers
  logic         forward_valid;
  logic [8:0]   forward_context;
  logic [31:0]  forward_state;
  logic         template_forward_valid;
  logic [8:0]   template_forward_context;
  logic [511:0] forward_template;

  // In-sync bitmap
  logic [511:0] in_sync;

  // Take a HOLD write's context from its bytes merged into the held one
  // The lookups of every slot are made on the context that stage 2 holds.
  logic       stage1_hold_write;
  logic [8:0] hold_merged_context;
  logic [8:0] stage1_slot_context;

  assign stage1_hold_write = stage1_software && stage1_kind == SLOT_HOLD_WRITE;
  assign hold_merged_context = 9'(merge_bytes({23'd0, hold_context}, slot_wdata, slot_wstrb));
  assign stage1_slot_context = stage1_hold_write ? hold_merged_context : stage1_context;

  // Stage 2 registers, lookups made a cycle ahead of the check
  logic       stage2_valid;
  logic       stage2_software;
  logic [1:0] stage2_kind;
  logic [8:0] stage2_context;
  logic       stage2_in_sync;
  logic       stage2_held;
  logic       stage2_state_hit;
  logic       stage2_template_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (run) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run && stage1_valid) begin
      stage2_software <= stage1_software;
      stage2_kind <= stage1_kind;
      stage2_context <= stage1_slot_context;
      stage2_in_sync <= in_sync[stage1_slot_context];
      stage2_held <= hold_valid && hold_context == stage1_slot_context;
      stage2_state_hit <= forward_valid && forward_context == stage1_slot_context;
      stage2_template_hit <= template_forward_valid && template_forward_context == stage1_slot_context;
    end
  end

  // Select the current state word
  logic [31:0]  state_word;
  logic [511:0] template_word;

  assign state_word = stage2_state_hit ? forward_state : state_capture;
  assign template_word = stage2_template_hit ? forward_template : template_capture;

  // Decode beat 0
  logic [15:0] sequence_number;
  logic [6:0]  payload_length;
  logic [77:0] delta_area;
  logic [6:0]  refresh_length;
  logic [3:0]  refresh_class;
  logic [4:0]  refresh_flags;

  assign sequence_number = beat0[26:11];
  assign payload_length = beat0[49:43];
  assign delta_area = beat0[127:50];
  assign refresh_length = delta_area[6:0];
  assign refresh_class = delta_area[10:7];
  assign refresh_flags = delta_area[15:11];

  // Apply the cell rules in order
  logic cell_entry;
  logic normal;
  logic refresh;
  logic reserved;
  logic [6:0] header_length;
  logic payload_length_bad;
  logic header_length_bad;
  logic refresh_length_bad;
  logic [7:0] refresh_total;
  logic drop_held;
  logic drop_length;
  logic drop_stale;
  logic drop_gap;
  logic accept_normal;
  logic accept_refresh;

  assign cell_entry = stage2_valid && !stage2_software;
  assign normal = cell_entry && stage2_kind == KIND_NORMAL;
  assign refresh = cell_entry && stage2_kind == KIND_REFRESH;
  assign reserved = cell_entry && stage2_kind[1];
  assign refresh_total = {1'b0, refresh_length} + {1'b0, payload_length};
  assign header_length = state_word[22:16];
  assign payload_length_bad = payload_length > 7'd112;
  assign header_length_bad = header_length < 7'd14 || header_length > 7'd64;
  assign refresh_length_bad = refresh_length < 7'd14 || refresh_length > 7'd64 || refresh_total > 8'd112;
  assign drop_held = (normal || refresh) && stage2_held;
  assign drop_length = !stage2_held && ((normal && (payload_length_bad || (stage2_in_sync && header_length_bad))) || (refresh && refresh_length_bad));
  assign drop_stale = normal && !stage2_held && !payload_length_bad && !stage2_in_sync;
  assign drop_gap = normal && !stage2_held && !payload_length_bad && stage2_in_sync && !header_length_bad && sequence_number != state_word[15:0];
  assign accept_normal = normal && !stage2_held && !payload_length_bad && stage2_in_sync && !header_length_bad && sequence_number == state_word[15:0];
  assign accept_refresh = refresh && !stage2_held && !refresh_length_bad;

  // Decode software slots
  logic software;
  logic state_write;
  logic state_write_held;
  logic state_write_refused;
  logic hold_write;
  logic [31:0] hold_word;
  logic hold_next_valid;
  logic hold_set;
  logic hold_release;

  assign software = stage2_valid && stage2_software;
  assign state_write = software && stage2_kind == SLOT_STATE_WRITE;
  assign state_write_held = state_write && stage2_held;
  assign state_write_refused = state_write && !stage2_held;
  assign hold_write = software && stage2_kind == SLOT_HOLD_WRITE;
  assign hold_word = {hold_valid, 22'd0, hold_context};
  assign hold_next_valid = slot_wstrb[3] ? slot_wdata[31] : hold_valid;
  assign hold_set = hold_write && hold_next_valid;
  assign hold_release = hold_write && hold_valid && !hold_next_valid;

  // Form the new state word
  logic [15:0] next_sequence;
  logic [31:0] new_state;
  logic        write_state;

  assign next_sequence = sequence_number + 16'd1;
  assign write_state = accept_normal || accept_refresh || state_write_held;

  always_comb begin
    if (state_write) begin
      new_state = merge_bytes(state_word, slot_wdata, slot_wstrb);
    end else if (accept_refresh) begin
      new_state = {refresh_flags, refresh_class, refresh_length, next_sequence};
    end else begin
      new_state = {state_word[31:16], next_sequence};
    end
  end

  // Update forwarding tags and state at the check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (run && write_state) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (run && write_state) begin
      forward_context <= stage2_context;
      forward_state <= new_state;
    end
  end

  // Update the in-sync bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sync <= '0;
    end else if (run) begin
      if (accept_refresh) begin
        in_sync[stage2_context] <= 1'b1;
      end
      if (drop_gap || hold_set) begin
        in_sync[stage2_context] <= 1'b0;
      end
      if (hold_release) begin
        in_sync[hold_context] <= 1'b1;
      end
    end
  end

  // Update the hold register
  // A release while nothing is held leaves the register as it is, context bits included.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_context <= 9'd0;
    end else if (run && (hold_set || hold_release)) begin
      hold_valid <= hold_next_valid;
      hold_context <= stage2_context;
    end
  end

  // Set and clear resync requests
  // The request bitmap takes the change a cycle later, which only the request scan can see.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_set <= 1'b0;
      request_clear <= 1'b0;
    end else begin
      request_set <= run && (drop_stale || drop_gap);
      request_clear <= run && (accept_refresh || hold_release);
    end
  end

  always_ff @(posedge clk) begin
    request_context <= hold_release ? hold_context : stage2_context;
  end

  // Count the check outcomes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_refresh_ok <= 1'b0;
      count_gap <= 1'b0;
      count_stale <= 1'b0;
      count_kind <= 1'b0;
      count_length <= 1'b0;
      count_held <= 1'b0;
    end else begin
      count_refresh_ok <= run && accept_refresh;
      count_gap <= run && drop_gap;
      count_stale <= run && drop_stale;
      count_kind <= run && reserved;
      count_length <= run && drop_length;
      count_held <= run && drop_held;
    end
  end

  // Return software read data
  logic [31:0] template_read_word;

  assign template_read_word = template_word[128 * slot_lane + 32 * slot_word +: 32];

  always_ff @(posedge clk) begin
    if (run && software) begin
      case (stage2_kind)
        SLOT_TEMPLATE_READ: slot_rdata <= template_read_word;
        SLOT_HOLD_WRITE: slot_rdata <= hold_word;
        SLOT_STATE_READ: slot_rdata <= state_word;
        default: slot_rdata <= state_word;
      endcase
    end
  end

  // Stage 3 registers
  logic       stage3_valid;
  logic       stage3_write_state;
  logic       stage3_write_template;
  logic       stage3_send;
  logic       stage3_refresh;
  logic       stage3_state_write;
  logic       stage3_state_refused;
  logic [8:0] stage3_context;
  logic [31:0] stage3_state;
  logic [6:0] stage3_header_length;
  logic [6:0] stage3_payload_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_write_state <= 1'b0;
      stage3_write_template <= 1'b0;
      stage3_send <= 1'b0;
      stage3_state_write <= 1'b0;
      stage3_state_refused <= 1'b0;
    end else if (run) begin
      stage3_valid <= stage2_valid;
      stage3_write_state <= write_state;
      stage3_write_template <= accept_refresh;
      stage3_send <= accept_normal || accept_refresh;
      stage3_state_write <= state_write;
      stage3_state_refused <= state_write_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (run && stage2_valid) begin
      stage3_refresh <= refresh;
      stage3_context <= stage2_context;
      stage3_state <= new_state;
      stage3_header_length <= accept_refresh ? refresh_length : header_length;
      stage3_payload_length <= payload_length;
    end
  end

  // Answer software slots after the read, or after the state write
  // A STATE write to a context that is not held is refused at the same point.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= 1'b0;
      slot_error <= 1'b0;
    end else begin
      slot_done <= run && ((software && !state_write) || stage3_state_write);
      slot_error <= run && stage3_state_refused;
    end
  end

  // Tag the template forward at the check, load its data a cycle later
  logic commit_write;
  logic forward_template_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_forward_valid <= 1'b0;
    end else if (run && accept_refresh) begin
      template_forward_valid <= 1'b1;
    end else if (commit_write && commit_context == template_forward_context) begin
      template_forward_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run && accept_refresh) begin
      template_forward_context <= stage2_context;
    end
  end

  hdc_clock_gate u_forward_template_gate (
    .clk         (clk),
    .enable      (run && stage3_write_template),
    .test_enable (test_enable),
    .gated_clk   (forward_template_clock)
  );

  always_ff @(posedge forward_template_clock) begin
    forward_template <= refresh_template;
  end

  // Feed the delta engine at the check and assembly a cycle later
  assign cell_check = cell_entry;
  assign delta_valid = accept_normal;
  assign delta_template = template_word;
  assign delta_header_length = header_length;
  assign delta_payload_length = payload_length;
  assign delta_class = state_word[26:23];
  assign delta_delta = delta_area;
  assign send_valid = stage3_send;
  assign send_refresh = stage3_refresh;
  assign send_header_length = stage3_header_length;
  assign send_payload_length = stage3_payload_length;

  // Match a lane commit against HOLD a cycle ahead
  // The match is registered to keep it off the macro enables. It is valid from
  // the first cycle of a commit request, because the commit context is held
  // from the cycle before the request rises and HOLD cannot change while a
  // commit waits (the registers serve one access at a time).
  logic commit_held;

  always_ff @(posedge clk) begin
    commit_held <= hold_valid && hold_context == commit_context;
  end

  // Commit a staged template lane in a write cycle that no refresh uses on its bank
  logic commit_wait;
  logic commit_start;
  logic commit_refuse;
  logic refresh_write;

  assign refresh_write = run && stage3_write_template;
  assign commit_start = run && write_phase && commit_request && !commit_wait;
  assign commit_write = commit_start && commit_held && !(refresh_write && stage3_context[8] == commit_context[8]);
  assign commit_refuse = commit_start && !commit_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_done <= 1'b0;
      commit_error <= 1'b0;
      commit_wait <= 1'b0;
    end else begin
      commit_done <= commit_write || commit_refuse;
      commit_error <= commit_refuse;
      commit_wait <= commit_write || commit_refuse || commit_done;
    end
  end

  // State memories, bank by context bit 8
  logic state_write_now;

  assign state_write_now = run && stage3_write_state;

  for (genvar bank = 0; bank < 2; bank++) begin : g_state_bank
    logic state_ce;
    logic state_we;
    logic [7:0] state_address;

    assign state_we = state_write_now && stage3_context[8] == 1'(bank);
    assign state_ce = state_we || (state_read && start_context[8] == 1'(bank));
    assign state_address = state_we ? stage3_context[7:0] : start_context[7:0];

    hdc_sram_256x32 u_state (
      .clk   (clk),
      .ce    (state_ce),
      .we    (state_we),
      .addr  (state_address),
      .wdata (stage3_state),
      .rdata (state_rdata[bank])
    );
  end

  // Template memories, two banks of four lanes
  for (genvar bank = 0; bank < 2; bank++) begin : g_template_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic template_ce;
      logic refresh_we;
      logic commit_we;
      logic template_we;
      logic [7:0] template_address;
      logic [127:0] template_wdata;

      assign refresh_we = refresh_write && stage3_context[8] == 1'(bank);
      assign commit_we = commit_write && commit_context[8] == 1'(bank) && commit_lane == 2'(lane);
      assign template_we = refresh_we || commit_we;
      assign template_ce = template_we || (template_read && start_context[8] == 1'(bank));
      assign template_address = refresh_we ? stage3_context[7:0] : commit_we ? commit_context[7:0] : start_context[7:0];
      assign template_wdata = refresh_we ? refresh_template[128 * lane +: 128] : commit_data;

      hdc_sram_256x128 u_template (
        .clk   (clk),
        .ce    (template_ce),
        .we    (template_we),
        .addr  (template_address),
        .wdata (template_wdata),
        .rdata (template_rdata[bank][128 * lane +: 128])
      );
    end
  end

  // Check the slot schedule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot_start && (state_write_now || refresh_write || commit_write)));
      assert (!(stage3_valid && run && !write_phase));
      if (commit_start) begin
        assert (commit_held == (hold_valid && hold_context == commit_context));
      end
      if (run && stage2_valid && forward_valid && forward_context == stage2_context) begin
        assert (stage2_state_hit);
      end
    end
  end

endmodule
