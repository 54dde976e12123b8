// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  // Shift mode clocks
  localparam real HALF_PERIOD = 5.0;

  // Pattern lengths beyond the longest chain
  localparam int FLUSH_EXTRA = 8;
  localparam int RANDOM_EXTRA = 64;
  localparam int SEARCH_WINDOW = 64;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  always #(HALF_PERIOD) begin
    clk_core = ~clk_core;
    clk_axi = ~clk_axi;
  end

  // Design with resets held and every functional input low
  barbet_hdc dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(1'b0),
    .rst_axi_n(1'b0),
    .plane0_valid(1'b0),
    .plane0_ready(),
    .plane0_data(128'b0),
    .plane0_last(1'b0),
    .plane1_valid(1'b0),
    .plane1_ready(),
    .plane1_data(128'b0),
    .plane1_last(1'b0),
    .plane2_valid(1'b0),
    .plane2_ready(),
    .plane2_data(128'b0),
    .plane2_last(1'b0),
    .plane3_valid(1'b0),
    .plane3_ready(),
    .plane3_data(128'b0),
    .plane3_last(1'b0),
    .resync_valid(),
    .resync_ready(1'b0),
    .resync_data(),
    .egress_valid(),
    .egress_ready(1'b0),
    .egress_data(),
    .egress_first(),
    .egress_last(),
    .egress_empty(),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(16'b0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'b0),
    .axi_wstrb(4'b0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(16'b0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int longest;
  int flush_cycles;
  int random_start;
  int cycles;
  bit stream [SCAN_CHAINS][];
  logic observed [SCAN_CHAINS][];

  // Find where the random part came out, for the report of a failed chain
  function automatic string came_out(int chain);
    for (int delay = 0; random_start + delay + SEARCH_WINDOW <= cycles; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match = 1'b1;
        for (int offset = 0; offset < SEARCH_WINDOW && match; offset++) begin
          match = observed[chain][random_start + delay + offset] === (stream[chain][random_start + offset] ^ inverted[0]);
        end
        if (match) begin
          return $sformatf("the pattern came out after %0d cycles, %0s", delay,
                           inverted[0] == SCAN_INVERTS[chain] ? "with the expected polarity" : "with the wrong polarity");
        end
      end
    end
    return "the pattern never came out";
  endfunction

  initial begin
    int failed;
    int flops;

    if (SCAN_CHAINS < 1 || SCAN_CHAINS > 16) begin
      $fatal(1, "scan: the chain table lists %0d chains", SCAN_CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_FLOPS[chain] < 1) begin
        $fatal(1, "scan: chain %0d holds no flops in the chain table", chain);
      end
      longest = SCAN_FLOPS[chain] > longest ? SCAN_FLOPS[chain] : longest;
    end

    // Build zeros, ones, a random part and zeros to push it out
    flush_cycles = longest + FLUSH_EXTRA;
    random_start = 2 * flush_cycles;
    cycles = random_start + longest + RANDOM_EXTRA + longest;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      stream[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < flush_cycles) begin
          stream[chain][cycle] = 1'b0;
        end else if (cycle < random_start) begin
          stream[chain][cycle] = 1'b1;
        end else if (cycle < random_start + longest + RANDOM_EXTRA) begin
          stream[chain][cycle] = $urandom_range(1, 0);
        end else begin
          stream[chain][cycle] = 1'b0;
        end
      end
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", SCAN_CHAINS, longest, cycles);

    // Shift on every rising edge, driving and sampling on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == 0) begin
        $display("scan: flushing zeros");
      end else if (cycle == flush_cycles) begin
        $display("scan: flushing ones");
      end else if (cycle == random_start) begin
        $display("scan: shifting the random pattern");
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      @(negedge clk_core);
    end

    // Compare every bit after the chain's length
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int unknown;
      int wrong;
      int first;
      unknown = 0;
      wrong = 0;
      first = -1;
      for (int cycle = SCAN_FLOPS[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = stream[chain][cycle - SCAN_FLOPS[chain]] ^ SCAN_INVERTS[chain];
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end else if (observed[chain][cycle] !== expected) begin
          wrong++;
        end
        if (first < 0 && observed[chain][cycle] !== expected) begin
          first = cycle;
        end
      end
      flops += SCAN_FLOPS[chain];
      if (unknown == 0 && wrong == 0) begin
        $display("scan: chain %0d, %0d flops, passed", chain, SCAN_FLOPS[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d, %0d flops, FAILED with %0d unknown and %0d wrong bits at scan_out[%0d] from cycle %0d, %0s",
                 chain, SCAN_FLOPS[chain], unknown, wrong, chain, first, came_out(chain));
      end
    end

    if (failed > 0) begin
      $error("scan: %0d of %0d chains FAILED", failed, SCAN_CHAINS);
    end else begin
      $display("scan: all %0d chains passed, %0d flops", SCAN_CHAINS, flops);
    end
    $finish;
  end

endmodule
