// Buffer-full term of mutant 109 never true

module plane_check (
  input          clk,
  input          rst_n,
  input          run,
  input          slot_take,
  input          beat_valid,
  input  [127:0] beat_data,
  input          beat_last,
  input  [7:0]   skew_timeout,
  input  [3:0]   other_push,
  input  [3:0]   other_drop,
  input  [3:0]   other_complete,
  input  [63:0]  other_timestamp,
  input  [35:0]  other_context,
  input  [7:0]   other_kind
);

  wire       mutated_term;
  wire [5:0] occupancy;
  wire       issued;
  wire       lemma_count;
  wire       lemma_ready;
  wire       lemma_phase;
  wire       lemma_pick;
  reg        started = 1'b0;

  plane_harness u_harness (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .slot_take       (slot_take),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .skew_timeout    (skew_timeout),
    .other_push      (other_push),
    .other_drop      (other_drop),
    .other_complete  (other_complete),
    .other_timestamp (other_timestamp),
    .other_context   (other_context),
    .other_kind      (other_kind),
    .mutated_term    (mutated_term),
    .occupancy       (occupancy),
    .issued          (issued),
    .lemma_count     (lemma_count),
    .lemma_ready     (lemma_ready),
    .lemma_phase     (lemma_phase),
    .lemma_pick      (lemma_pick)
  );

  always @(posedge clk) started <= 1'b1;

  // Start in reset, then leave the reset free
  always @* begin
    if (!started) assume (!rst_n);
    if (started) begin
      assert (!mutated_term);
`ifndef TERM_ONLY
      assert (occupancy <= 6'd32);
      assert (lemma_count);
      assert (lemma_ready);
      assert (lemma_phase);
      assert (lemma_pick);
`endif
      cover (issued && occupancy == 6'd2);
    end
  end

endmodule
