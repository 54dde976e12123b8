// Resequencer

module hdc_reseq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [7:0]       skew_timeout,
  input  logic [3:0]       descriptor_push,
  input  logic [3:0]       descriptor_drop,
  input  logic [3:0][15:0] descriptor_timestamp,
  input  logic [3:0][8:0]  descriptor_context,
  input  logic [3:0][1:0]  descriptor_kind,
  input  logic [3:0]       cell_complete,
  output logic             pick_valid,
  output logic [8:0]       pick_context,
  output logic [1:0]       pick_kind,
  input  logic             issue,
  output logic [3:0]       read_start
);

  localparam int ENTRIES = 32;

  // Check whether timestamp a is earlier than b, modulo 2^16
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    earlier = difference != 16'd0 && !difference[15];
  endfunction

  logic [3:0] pick;

  assign read_start = {4{issue}} & pick;

  // Descriptor queues, one per plane
  logic [4:0]  write_pointer [4];
  logic [4:0]  read_pointer [4];
  logic [5:0]  count [4];
  logic [5:0]  complete_count [4];
  logic [7:0]  empty_time [4];
  logic [26:0] entry [4][ENTRIES];
  logic [15:0] head_timestamp [4];
  logic [8:0]  head_context [4];
  logic [1:0]  head_kind [4];
  logic [3:0]  has_head;
  logic [3:0]  head_complete;
  logic [3:0]  idle;

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    logic pop;

    assign pop = read_start[plane];

    // Write each entry through its own gate
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      logic entry_clock;

      hdc_clock_gate u_gate (
        .clk         (clk),
        .enable      (descriptor_push[plane] && write_pointer[plane] == 5'(index)),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      logic [26:0] entry_value;

      always_ff @(posedge entry_clock) begin
        entry_value <= {descriptor_kind[plane], descriptor_context[plane], descriptor_timestamp[plane]};
      end

      assign entry[plane][index] = entry_value;
    end

    // Move pointers; a drop removes the youngest entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[plane] <= 5'd0;
        read_pointer[plane] <= 5'd0;
      end else begin
        if (descriptor_push[plane]) begin
          write_pointer[plane] <= write_pointer[plane] + 5'd1;
        end else if (descriptor_drop[plane]) begin
          write_pointer[plane] <= write_pointer[plane] - 5'd1;
        end
        if (pop) begin
          read_pointer[plane] <= read_pointer[plane] + 5'd1;
        end
      end
    end

    // Count queued and complete cells
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[plane] <= 6'd0;
        complete_count[plane] <= 6'd0;
      end else begin
        count[plane] <= count[plane] + 6'(descriptor_push[plane]) - 6'(descriptor_drop[plane]) - 6'(pop);
        complete_count[plane] <= complete_count[plane] + 6'(cell_complete[plane]) - 6'(pop);
      end
    end

    // Time how long the plane has been empty
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        empty_time[plane] <= 8'd0;
      end else if (has_head[plane]) begin
        empty_time[plane] <= 8'd0;
      end else if (empty_time[plane] != 8'hff) begin
        empty_time[plane] <= empty_time[plane] + 8'd1;
      end
    end

    // Keep the head entry in flops, read where the pointer goes next
    logic [4:0]  read_pointer_next;
    logic [26:0] head_entry;

    assign read_pointer_next = read_pointer[plane] + 5'(pop);

    always_ff @(posedge clk) begin
      if (descriptor_push[plane] && write_pointer[plane] == read_pointer_next) begin
        head_entry <= {descriptor_kind[plane], descriptor_context[plane], descriptor_timestamp[plane]};
      end else begin
        head_entry <= entry[plane][read_pointer_next];
      end
    end

    assign {head_kind[plane], head_context[plane], head_timestamp[plane]} = head_entry;
    assign has_head[plane] = count[plane] != 6'd0;
    assign head_complete[plane] = complete_count[plane] != 6'd0;
    assign idle[plane] = !has_head[plane] && empty_time[plane] >= skew_timeout;
  end

  // Allow a head when every other plane is later or idle; equal timestamps go by plane number
  logic [3:0] allow;

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      allow[plane] = head_complete[plane];
      for (int other = 0; other < 4; other++) begin
        if (other != plane) begin
          if (has_head[other]) begin
            if (other < plane) begin
              allow[plane] = allow[plane] && earlier(head_timestamp[plane], head_timestamp[other]);
            end else begin
              allow[plane] = allow[plane] && !earlier(head_timestamp[other], head_timestamp[plane]);
            end
          end else begin
            allow[plane] = allow[plane] && idle[other];
          end
        end
      end
    end
  end

  // Register the pick for the next read cycle
  logic [3:0] pick_next;

  always_comb begin
    pick_next = 4'b0000;
    for (int plane = 3; plane >= 0; plane--) begin
      if (allow[plane]) begin
        pick_next = 4'(1 << plane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= 4'b0000;
    end else begin
      pick <= pick_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < 4; plane++) begin
      if (pick_next[plane]) begin
        pick_context <= head_context[plane];
        pick_kind <= head_kind[plane];
      end
    end
  end

  assign pick_valid = pick != 4'b0000;

  // Check that the order never allows two heads
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(allow));
    end
  end

endmodule
