// Plane 2 receive with the resequencer and the issue rule

module plane_harness #(
  parameter int PLANE = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             slot_take,
  input  logic             beat_valid,
  input  logic [127:0]     beat_data,
  input  logic             beat_last,
  input  logic [7:0]       skew_timeout,
  input  logic [3:0]       other_push,
  input  logic [3:0]       other_drop,
  input  logic [3:0]       other_complete,
  input  logic [3:0][15:0] other_timestamp,
  input  logic [3:0][8:0]  other_context,
  input  logic [3:0][1:0]  other_kind,
  output logic             mutated_term,
  output logic [5:0]       occupancy,
  output logic             issued,
  output logic             lemma_count,
  output logic             lemma_ready,
  output logic             lemma_phase,
  output logic             lemma_pick
);

  logic        push;
  logic        drop;
  logic [15:0] timestamp;
  logic [8:0]  context_index;
  logic [1:0]  kind;
  logic        complete;
  logic [3:0]  read_start;
  logic        pick_valid;
  logic        issue;
  logic        write_phase;

  // Put the plane on its own lane of the resequencer and leave the other lanes free
  logic [3:0]       lane_push;
  logic [3:0]       lane_drop;
  logic [3:0]       lane_complete;
  logic [3:0][15:0] lane_timestamp;
  logic [3:0][8:0]  lane_context;
  logic [3:0][1:0]  lane_kind;

  always_comb begin
    lane_push = other_push;
    lane_drop = other_drop;
    lane_complete = other_complete;
    lane_timestamp = other_timestamp;
    lane_context = other_context;
    lane_kind = other_kind;
    lane_push[PLANE] = push;
    lane_drop[PLANE] = drop;
    lane_complete[PLANE] = complete;
    lane_timestamp[PLANE] = timestamp;
    lane_context[PLANE] = context_index;
    lane_kind[PLANE] = kind;
  end

  hdc_plane_rx u_plane (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .run                  (run),
    .beat_valid           (beat_valid),
    .beat_ready           (),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .descriptor_push      (push),
    .descriptor_drop      (drop),
    .descriptor_timestamp (timestamp),
    .descriptor_context   (context_index),
    .descriptor_kind      (kind),
    .cell_complete        (complete),
    .framing_error        (),
    .read_start           (read_start[PLANE]),
    .read_valid           (),
    .read_row             (),
    .read_data            ()
  );

  hdc_reseq u_reseq (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .skew_timeout         (skew_timeout),
    .descriptor_push      (lane_push),
    .descriptor_drop      (lane_drop),
    .descriptor_timestamp (lane_timestamp),
    .descriptor_context   (lane_context),
    .descriptor_kind      (lane_kind),
    .cell_complete        (lane_complete),
    .pick_valid           (pick_valid),
    .pick_context         (),
    .pick_kind            (),
    .issue                (issue),
    .read_start           (read_start)
  );

  // Copy the slot phase and issue rule of hdc_ctx_store, with the software slot free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else if (run) begin
      write_phase <= !write_phase;
    end
  end

  assign issue = run && !write_phase && pick_valid && !slot_take;

  // Expose the term that the mutant holds at 0, and the cells held
  assign mutated_term = u_plane.more_beat == 3'd0 && u_plane.more_occupancy == 6'd32;
  assign occupancy = u_plane.occupancy;
  assign issued = read_start[PLANE];

  // Add the lemmas that make the bound inductive
  // Every cell held is open, has its row 1 queued, is complete and not yet
  // issued, or waits for its row 1 read.
  logic [7:0] held;

  assign held = 8'(u_reseq.complete_count[PLANE]) + 8'(complete) + 8'(u_plane.row1_wait) + 8'(u_plane.beat != 3'd0)
              + 8'(u_plane.pending[0] && u_plane.pending_last[0]) + 8'(u_plane.pending[1] && u_plane.pending_last[1]);
  assign lemma_count = held == 8'(u_plane.occupancy);
  assign lemma_ready = !(u_plane.beat == 3'd0 && u_plane.beat_ready) || u_plane.occupancy <= 6'd31;
  assign lemma_phase = !u_plane.row1_wait || write_phase;
  assign lemma_pick = !u_reseq.pick[PLANE] || u_reseq.complete_count[PLANE] != 6'd0 || write_phase;

endmodule
