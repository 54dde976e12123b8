// Equivalence of mutant s2 19 from a start of zeros

module plane_miter (
  input         clk,
  input         rst_n,
  input         test_enable,
  input         run,
  input         beat_valid,
  input [127:0] beat_data,
  input         beat_last,
  input         read_start
);

  // Ports and the internal signals that the script exposes, on each side
  wire         ready [2];
  wire         push [2];
  wire         drop [2];
  wire [15:0]  timestamp [2];
  wire [8:0]   context_index [2];
  wire [1:0]   kind [2];
  wire         complete [2];
  wire         framing [2];
  wire         read_valid [2];
  wire         read_row [2];
  wire         beat_store [2];
  wire         fill_row [2];
  wire [2:0]   beat [2];
  wire         cell_open [2];
  wire         sram_ce [2];
  wire         write_now [2];
  wire [5:0]   sram_address [2];
  wire [511:0] sram_wdata [2];
  wire [1:0]   pending_base [2];

  plane_reference u_reference (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .run                  (run),
    .beat_valid           (beat_valid),
    .beat_ready           (ready[0]),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .descriptor_push      (push[0]),
    .descriptor_drop      (drop[0]),
    .descriptor_timestamp (timestamp[0]),
    .descriptor_context   (context_index[0]),
    .descriptor_kind      (kind[0]),
    .cell_complete        (complete[0]),
    .framing_error        (framing[0]),
    .read_start           (read_start),
    .read_valid           (read_valid[0]),
    .read_row             (read_row[0]),
    .read_data            (),
    .beat_store           (beat_store[0]),
    .fill_row             (fill_row[0]),
    .beat                 (beat[0]),
    .cell_open            (cell_open[0]),
    .sram_ce              (sram_ce[0]),
    .write_now            (write_now[0]),
    .sram_address         (sram_address[0]),
    .sram_wdata           (sram_wdata[0]),
    .pending_base         (pending_base[0])
  );

  plane_mutant u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .run                  (run),
    .beat_valid           (beat_valid),
    .beat_ready           (ready[1]),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .descriptor_push      (push[1]),
    .descriptor_drop      (drop[1]),
    .descriptor_timestamp (timestamp[1]),
    .descriptor_context   (context_index[1]),
    .descriptor_kind      (kind[1]),
    .cell_complete        (complete[1]),
    .framing_error        (framing[1]),
    .read_start           (read_start),
    .read_valid           (read_valid[1]),
    .read_row             (read_row[1]),
    .read_data            (),
    .beat_store           (beat_store[1]),
    .fill_row             (fill_row[1]),
    .beat                 (beat[1]),
    .cell_open            (cell_open[1]),
    .sram_ce              (sram_ce[1]),
    .write_now            (write_now[1]),
    .sram_address         (sram_address[1]),
    .sram_wdata           (sram_wdata[1]),
    .pending_base         (pending_base[1])
  );

  // Compare every port but the read data
  wire same_ports = ready[0] == ready[1] && push[0] == push[1] && drop[0] == drop[1]
                 && timestamp[0] == timestamp[1] && context_index[0] == context_index[1] && kind[0] == kind[1]
                 && complete[0] == complete[1] && framing[0] == framing[1]
                 && read_valid[0] == read_valid[1] && read_row[0] == read_row[1];

  // Compare what opens the gates of the beat and descriptor registers
  // The one-clock model of the gate loads these registers at every edge on
  // both sides, so their data alone would match whatever the gates did.
  wire same_gates = beat_store[0] == beat_store[1] && fill_row[0] == fill_row[1]
                 && beat[0] == beat[1] && cell_open[0] == cell_open[1];

  // Compare the plane buffer at its pins, which decide its read data
  wire same_buffer = sram_ce[0] == sram_ce[1] && write_now[0] == write_now[1]
                  && sram_address[0] == sram_address[1] && sram_wdata[0] == sram_wdata[1];

  // Show that the mutated expression does differ after a reset
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @* begin
    assert (same_ports);
    assert (same_gates);
    assert (same_buffer);
    cover (reset_seen && pending_base[0] != pending_base[1]);
  end

endmodule
