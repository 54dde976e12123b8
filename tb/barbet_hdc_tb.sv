// Barbet-HDC top-level testbench

`timescale 1ns / 1ps

module barbet_hdc_tb;
  import hdc_ref_pkg::*;

  // Figures of the specification
  localparam int HEAD_DELAY = 2;
  localparam int LATENCY_LIMIT = 12;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int RATE_LIMIT = 550;
  localparam int RATE_WINDOW = 4000;
  localparam int RESPONSE_CYCLES = 3;

  // Bench limits
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int ERROR_STOP_LIMIT = 400;
  localparam int AXI_TIMEOUT = 400;
  localparam int QUIET_CYCLES = 40;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  real period_ns = 0.909;

  // Planes
  logic [3:0] plane_valid = '0;
  wire [3:0] plane_ready;
  logic [127:0] plane_data [4];
  logic [3:0] plane_last = '0;

  // Resync
  wire resync_valid;
  logic resync_ready = 1'b0;
  wire [15:0] resync_data;

  // Egress
  wire egress_valid;
  logic egress_ready = 1'b0;
  wire [1023:0] egress_data;
  wire egress_first;
  wire egress_last;
  wire [6:0] egress_empty;

  // AXI4-Lite
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [15:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // Scan
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Set the edits per class only when the build asks for it, so the default build keeps the design's own value
`ifdef BENCH_EDITS
  barbet_hdc #(.EDITS(`BENCH_EDITS)) dut (
`else
  barbet_hdc dut (
`endif
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .plane0_valid(plane_valid[0]),
    .plane0_ready(plane_ready[0]),
    .plane0_data(plane_data[0]),
    .plane0_last(plane_last[0]),
    .plane1_valid(plane_valid[1]),
    .plane1_ready(plane_ready[1]),
    .plane1_data(plane_data[1]),
    .plane1_last(plane_last[1]),
    .plane2_valid(plane_valid[2]),
    .plane2_ready(plane_ready[2]),
    .plane2_data(plane_data[2]),
    .plane2_last(plane_last[2]),
    .plane3_valid(plane_valid[3]),
    .plane3_ready(plane_ready[3]),
    .plane3_data(plane_data[3]),
    .plane3_last(plane_last[3]),
    .resync_valid(resync_valid),
    .resync_ready(resync_ready),
    .resync_data(resync_data),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_first(egress_first),
    .egress_last(egress_last),
    .egress_empty(egress_empty),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  string part_name = "";
  int seed = 1;
  int errors = 0;
  int printed = 0;
  longint watchdog_limit = 400000;
  hdc_random rng;
  hdc_random port_rng;
  hdc_random feed_rng;
  hdc_random axi_rng;
  hdc_ref_model model;
  int edits = 0;
  int trace_context = -1;
  longint trace_from = -1;
  longint trace_to = -1;
  bit normal_only = 0;
  int egress_override = -1;
  int plane_override = -1;

  // Edge bookkeeping, read at an edge as that edge's index
  longint edge_count = 0;
  bit core_low_at [8] = '{default: 0};
  bit axi_low_at [8] = '{default: 0};
  bit reset_done = 0;
  longint core_low_edge = -1000;
  bit judge_reset_edges = 1;
  int core_resets = 0;

  // Plane drivers
  hdc_cell plane_queue [4][$];
  hdc_cell plane_current [4] = '{default: null};
  int plane_beat [4] = '{default: 0};
  bit plane_presenting [4] = '{default: 0};
  int plane_percent [4] = '{100, 100, 100, 100};
  int plane_pause [4] = '{default: 0};
  bit discard_pending [4] = '{default: 0};
  hdc_cell arrived [4][$];
  longint plane_beat0_edge [4] = '{default: 0};
  int plane_beat0_serial [4] = '{default: 0};
  longint plane_beats_accepted [4] = '{default: 0};
  longint framing_found_edge [4] = '{default: -1};

  // Issue order and scoreboard
  bit auto_process = 1;
  bit strict_order = 1;
  hdc_result expected [$];
  bit touched_state [CONTEXTS] = '{default: 0};
  bit touched_template [CONTEXTS] = '{default: 0};
  longint cells_processed = 0;
  longint last_issue_edge = 0;
  longint cells_matched = 0;

  // Races between cells of one context and AXI accesses
  bit race_active = 0;
  int race_context = -1;
  hdc_ref_model race_base;
  hdc_cell race_cells [$];
  bit [7:0] race_captured [$][$];
  int race_op_group [$];
  bit race_op_write [$];
  bit [15:0] race_op_address [$];
  bit [31:0] race_op_data [$];
  bit [3:0] race_op_strobes [$];
  bit [1:0] race_op_response [$];
  bit [31:0] race_op_read [$];
  bit race_op_done [$];

  // Egress receiver
  bit egress_capture = 0;
  bit [7:0] egress_captured [$][$];
  int egress_ready_percent = 100;
  bit egress_hold_low = 0;
  bit egress_stall_second_beat = 0;
  longint egress_accept_edge = -1;
  bit egress_open = 0;
  int egress_beats = 0;
  bit [7:0] egress_bytes [$];
  bit egress_reset_since_open = 0;
  int egress_discards = 0;
  longint egress_first_beats = 0;
  longint egress_last_first_edge = -1;
  longint egress_last_edge = -1;
  bit egress_fields_reset = 0;
  bit egress_previous_stalled = 0;
  logic [1023:0] egress_previous_data = '0;
  logic [8:0] egress_previous_side = '0;

  // Resync sink
  int resync_ready_percent = 100;
  bit [15:0] interval_floor = 16'd64;
  bit resync_hold = 0;
  bit auto_refresh = 0;
  int auto_refresh_plane = 0;
  longint resync_last_accept = -1;
  longint resync_accept_edge = -1;
  bit resync_waiting_rise = 0;
  int resync_previous_pass = -1;
  int resync_previous_context = -1;
  longint resync_previous_edge = 0;
  longint request_edge [CONTEXTS] = '{default: 0};
  longint resync_sent_edge [CONTEXTS] = '{default: 0};
  bit resync_previous_stalled = 0;
  bit resync_logging = 0;
  int resync_log_context [$];
  int resync_log_pass [$];
  logic [15:0] resync_previous_data = '0;

  // AXI monitor
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  bit axi_b_stalled = 0;
  bit axi_r_stalled = 0;
  logic [1:0] axi_b_previous = '0;
  logic [33:0] axi_r_previous = '0;
  bit axi_random_timing = 0;
  longint write_valid_edge = -1;
  int cut_writes_late = 0;
  int response_wait = -1;

  // Background feed
  bit feed_running = 0;
  bit feed_paused = 0;

  // Fabric state
  hdc_cell recent_cells [$];
  bit [15:0] next_timestamp = 16'd0;
  bit [15:0] fabric_sequence [CONTEXTS] = '{default: 0};
  int fabric_header_length [CONTEXTS] = '{default: 0};
  int fabric_class [CONTEXTS] = '{default: 0};
  int next_serial = 0;

  // Reporting

  function automatic void fail(string message);
    errors++;
    printed++;
    if (printed <= ERROR_PRINT_LIMIT) begin
      $display("BENCH ERROR at edge %0d: %s", edge_count, message);
    end
    if (printed == ERROR_PRINT_LIMIT) begin
      $display("BENCH ERROR: further errors are counted, not printed");
    end
  endfunction

  // Print a repeated kind of error once, and count every one
  int repeats [string];

  function automatic void fail_once(string kind, string message);
    if (repeats.exists(kind)) begin
      repeats[kind]++;
      errors++;
      return;
    end
    repeats[kind] = 1;
    fail({message, " (later repeats are counted, not printed)"});
  endfunction

  function automatic void note(string message);
    $display("%9d  %s: %s", edge_count, test_name, message);
  endfunction

  // Directed tests

  function automatic void directed_done(string name, int errors_before);
    if (errors == errors_before) begin
      note($sformatf("directed test %s passed", name));
    end else begin
      note($sformatf("directed test %s failed with %0d errors", name, errors - errors_before));
    end
  endfunction

  // Check that the model judged a cell as the test intends, where "sent" matches any sent cell
  function automatic void expect_outcome(hdc_cell fabric_cell, string outcome, string what);
    string seen = fabric_cell.outcome;
    if (outcome == "sent" && seen.len() >= 4 && seen.substr(0, 3) == "sent") begin
      return;
    end
    if (seen != outcome) begin
      fail($sformatf("%s: %s was %s, expected %s", what, fabric_cell.describe(), seen, outcome));
    end
  endfunction

  function automatic string bytes_text(bit [7:0] bytes [$], int from, int count);
    string text = "";
    for (int i = from; i < from + count && i < bytes.size(); i++) begin
      text = {text, $sformatf("%02x", bytes[i])};
    end
    return text;
  endfunction

  // Clocks

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  // Cell building

  function automatic int cell_beats(hdc_cell fabric_cell);
    if (fabric_cell.framing == 0) begin
      return 8;
    end
    if (fabric_cell.framing < 8) begin
      return fabric_cell.framing;
    end
    return 10;
  endfunction

  function automatic bit [127:0] cell_beat_value(hdc_cell fabric_cell, int index);
    if (index < 8) begin
      return fabric_cell.beat(index);
    end
    return {4{32'hF111_E700 + index}};
  endfunction

  function automatic bit [77:0] random_delta(hdc_random source = null);
    bit [31:0] high;
    bit [31:0] middle;
    bit [31:0] low;
    if (source == null) begin
      source = rng;
    end
    high = source.next();
    middle = source.next();
    low = source.next();
    return {high[13:0], middle, low};
  endfunction

  // Cells made outside the test thread draw from that thread's own generator
  function automatic hdc_cell new_cell(int kind, int c, bit [15:0] sequence_value, int length,
                                       bit [77:0] delta, hdc_random source = null);
    hdc_cell fabric_cell = new();
    if (source == null) begin
      source = rng;
    end
    for (int i = 16; i < 128; i++) begin
      bit [31:0] value = source.next();
      fabric_cell.data[i] = value[7:0];
    end
    fabric_cell.set_beat0(kind, c, sequence_value, next_timestamp, length, delta);
    next_timestamp++;
    fabric_cell.serial = next_serial++;
    return fabric_cell;
  endfunction

  function automatic hdc_cell normal_cell(int c, int length = -1, hdc_random source = null);
    if (source == null) begin
      source = rng;
    end
    if (length < 0) begin
      length = source.range(0, 112);
    end
    return new_cell(KIND_NORMAL, c, fabric_sequence[c]++, length, random_delta(source), source);
  endfunction

  function automatic hdc_cell refresh_cell(int c, int header_length = -1, int format = -1,
                                           int length = -1, hdc_random source = null);
    bit [77:0] delta;
    if (source == null) begin
      source = rng;
    end
    delta = random_delta(source);
    if (header_length < 0) begin
      header_length = fabric_header_length[c];
    end
    if (format < 0) begin
      format = fabric_class[c];
    end
    if (length < 0) begin
      length = (header_length > 112) ? 0 : source.range(0, 112 - header_length);
    end
    delta[6:0] = header_length[6:0];
    delta[10:7] = format[3:0];
    return new_cell(KIND_REFRESH, c, fabric_sequence[c]++, length, delta, source);
  endfunction

  function automatic void send(int p, hdc_cell fabric_cell);
    fabric_cell.plane = p;
    plane_queue[p].push_back(fabric_cell);
    recent_cells.push_back(fabric_cell);
    if (recent_cells.size() > 4000) begin
      void'(recent_cells.pop_front());
    end
  endfunction

  // Name the fabric cell whose payload an egress cell carries, and where the payload differs
  function automatic string identify(bit [7:0] bytes [$], output int serial);
    serial = -1;
    for (int i = recent_cells.size() - 1; i >= 0; i--) begin
      hdc_cell candidate = recent_cells[i];
      int length = candidate.payload_length();
      int start = bytes.size() - length;
      int wrong = 0;
      int first_wrong = -1;
      int last_wrong = -1;
      bit same;
      if (candidate.kind() == KIND_REFRESH) begin
        start = 0;
        length = bytes.size();
      end
      same = (length >= 8 && start >= 0 && length <= 112);
      for (int k = 0; k < 8 && same; k++) begin
        same = (bytes[start + k] == candidate.data[16 + k]);
      end
      if (!same) begin
        continue;
      end
      serial = candidate.serial;
      for (int k = 8; k < length; k++) begin
        if (bytes[start + k] != candidate.data[16 + k]) begin
          wrong++;
          last_wrong = 16 + k;
          if (first_wrong < 0) begin
            first_wrong = 16 + k;
          end
        end
      end
      return $sformatf("\n    it carries the payload of %s, which the model %s; header length seen %0d, %0d payload bytes differ (cell bytes %0d to %0d)%s",
                       candidate.describe(), candidate.outcome, start, wrong, first_wrong, last_wrong,
                       identify_range(bytes, start - 16, first_wrong, last_wrong));
    end
    return "\n    its payload matches no recent cell";
  endfunction

  // Name a recent cell whose own bytes fill the damaged range at the same cell positions
  function automatic string identify_range(bit [7:0] bytes [$], int offset, int first_byte, int last_byte);
    if (first_byte < 0) begin
      return "";
    end
    for (int i = recent_cells.size() - 1; i >= 0; i--) begin
      bit same = 1;
      for (int k = first_byte; k <= last_byte && same; k++) begin
        same = (bytes[offset + k] == recent_cells[i].data[k]);
      end
      if (same) begin
        return $sformatf("\n    cell bytes %0d to %0d are those of %s", first_byte, last_byte, recent_cells[i].describe());
      end
    end
    return "";
  endfunction

  function automatic void choose_context(int c);
    fabric_header_length[c] = rng.range(14, 64);
    fabric_class[c] = rng.below(CLASSES);
  endfunction

  // Per-edge work

  always @(posedge clk_core) begin
    core_edge();
  end

  function automatic void core_edge();
    longint e = edge_count;
    bit low = (rst_core_n !== 1'b1);
    bit axi_edge = (clk_axi === 1'b1);

    // Values sampled at edge e belong to the cycle that started at edge e-1
    bit in_effect = (e >= 1) && core_low_at[(e - 1) % 8];
    core_low_at[e % 8] = low;
    if (low) begin
      core_low_edge = e;
    end

    if (e >= trace_from && e <= trace_to) begin
      trace_ports(e);
    end
    if (axi_edge) begin
      axi_edge_checks(e);
    end
    for (int p = 0; p < 4; p++) begin
      plane_monitor(p, e, in_effect);
    end
    egress_monitor(e, in_effect);
    resync_monitor(e, in_effect);

    // Apply a core reset at its first edge in effect
    if (in_effect && !((e >= 2) && core_low_at[(e - 2) % 8])) begin
      apply_core_reset();
    end
    if (in_effect) begin
      for (int p = 0; p < 4; p++) begin
        discard_pending[p] = 1;
      end
    end

    run_issuer();
    for (int p = 0; p < 4; p++) begin
      plane_drive(p);
    end
    egress_drive();
    resync_drive();

    if (e > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d clk_core cycles", watchdog_limit));
      finish_now();
    end
    if (errors >= ERROR_STOP_LIMIT) begin
      finish_now();
    end
    edge_count <= e + 1;
  endfunction

  // Print the ports as this edge samples them
  function automatic void trace_ports(longint e);
    string text = $sformatf("%9d  ports: rst %b%b", e, rst_core_n, rst_axi_n);
    for (int p = 0; p < 4; p++) begin
      string beat = "--";
      if (plane_valid[p] && plane_current[p] != null) begin
        beat = $sformatf("%0d.%0d", plane_current[p].serial, plane_beat[p]);
      end
      text = {text, $sformatf(" | p%0d %b%b%b %s", p, plane_valid[p], plane_ready[p], plane_last[p], beat)};
    end
    text = {text, $sformatf(" | eg %b%b f%b l%b e%0d %h", egress_valid, egress_ready, egress_first, egress_last,
                            egress_empty, egress_data[31:0])};
    text = {text, $sformatf(" | rs %b%b %0d.%0d", resync_valid, resync_ready, resync_data[15:9], resync_data[8:0])};
    text = {text, $sformatf(" | axi aw%b%b w%b%b b%b%b ar%b%b r%b%b", axi_awvalid, axi_awready, axi_wvalid,
                            axi_wready, axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid,
                            axi_rready)};
    $display("%s", text);
  endfunction

  function automatic void finish_now();
    $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $fatal(1, "bench failed");
  endfunction

  // Plane driver and monitor

  function automatic void plane_monitor(int p, longint e, bit in_effect);
    if (reset_done && plane_ready[p] !== 1'b0 && plane_ready[p] !== 1'b1) begin
      fail($sformatf("plane%0d_ready is unknown", p));
    end
    if (judge_reset_edges && in_effect && plane_ready[p] === 1'b1) begin
      fail_once("plane ready in reset", $sformatf("plane%0d_ready high in a cycle of rst_core_n", p));
    end
    if (plane_valid[p] && plane_ready[p] === 1'b1) begin
      accept_beat(p, e, in_effect);
    end
  endfunction

  function automatic void accept_beat(int p, longint e, bit in_effect);
    hdc_cell fabric_cell = plane_current[p];
    int index = plane_beat[p];
    plane_presenting[p] = 0;
    if (fabric_cell == null) begin
      fail($sformatf("plane %0d: beat accepted with no cell presented", p));
      return;
    end
    plane_beats_accepted[p]++;
    if (index == 0) begin
      plane_beat0_edge[p] = e;
      plane_beat0_serial[p] = fabric_cell.serial;
    end
    if (discard_pending[p] || in_effect || rst_core_n !== 1'b1) begin
      fabric_cell.discarded = 1;
    end

    // Note the beat that shows a framing error, an early last or none on the eighth
    if ((fabric_cell.framing == 8 && index == 7) || index + 1 == fabric_cell.framing) begin
      framing_found_edge[p] = e;
    end
    if (index + 1 < cell_beats(fabric_cell)) begin
      plane_beat[p] = index + 1;
      return;
    end

    // Close the cell on its last beat
    plane_current[p] = null;
    if (!in_effect && rst_core_n === 1'b1) begin
      discard_pending[p] = 0;
    end
    if (fabric_cell.discarded) begin
      return;
    end
    if (fabric_cell.framing != 0) begin
      if (model != null) begin
        model.count(DROP_FRAMING0 + p, framing_found_edge[p]);
      end
      return;
    end
    fabric_cell.arrived = 1;
    fabric_cell.arrival_edge = e;
    arrived[p].push_back(fabric_cell);
  endfunction

  function automatic void plane_drive(int p);
    if (plane_pause[p] > 0) begin
      plane_pause[p]--;
    end
    if (!plane_presenting[p]) begin
      if (plane_current[p] == null && plane_queue[p].size() > 0 && plane_pause[p] == 0) begin
        plane_current[p] = plane_queue[p].pop_front();
        plane_beat[p] = 0;
      end
      if (plane_current[p] != null && plane_pause[p] == 0 && port_rng.chance(plane_percent[p])) begin
        plane_presenting[p] = 1;
      end
    end
    plane_valid[p] <= plane_presenting[p];
    if (plane_presenting[p]) begin
      plane_data[p] <= cell_beat_value(plane_current[p], plane_beat[p]);
      plane_last[p] <= (plane_beat[p] == cell_beats(plane_current[p]) - 1) &&
                       !(plane_current[p].framing == 8 && plane_beat[p] < 8);
    end else begin
      plane_last[p] <= 1'b0;
    end
  endfunction

  // Issue order, taken from the rule of the resequencer with idle planes not waited for

  function automatic hdc_cell plane_head(int p, output bit ready);
    bit pending = discard_pending[p];
    ready = 0;
    if (arrived[p].size() > 0) begin
      ready = 1;
      return arrived[p][0];
    end
    if (plane_current[p] != null) begin
      if (plane_current[p].discarded || pending) begin
        pending = 0;
      end else if (plane_current[p].framing == 0) begin
        return plane_current[p];
      end
    end
    for (int i = 0; i < plane_queue[p].size(); i++) begin
      if (pending) begin
        pending = 0;
      end else if (plane_queue[p][i].framing == 0) begin
        return plane_queue[p][i];
      end
    end
    return null;
  endfunction

  function automatic void run_issuer();
    if (model == null || !auto_process) begin
      return;
    end
    forever begin
      int best = -1;
      bit best_ready = 0;
      hdc_cell best_cell = null;
      for (int p = 0; p < 4; p++) begin
        bit ready;
        hdc_cell head = plane_head(p, ready);
        if (head != null && (best_cell == null ||
                             timestamp_earlier(head.timestamp(), best_cell.timestamp()))) begin
          best = p;
          best_cell = head;
          best_ready = ready;
        end
      end
      if (best < 0 || !best_ready) begin
        return;
      end
      void'(arrived[best].pop_front());
      issue_cell(best_cell);
    end
  endfunction

  function automatic void issue_cell(hdc_cell fabric_cell);
    hdc_result result;
    int c = fabric_cell.context_index();
    bit had_request = model.request[c];

    // Take the earliest issue cycle that the ports allow, the pick being registered after the head delay
    fabric_cell.issue_edge = ((edge_count > fabric_cell.arrival_edge) ? edge_count : fabric_cell.arrival_edge) +
                             HEAD_DELAY + 1;
    if (race_active && c == race_context) begin
      race_cells.push_back(fabric_cell);
      return;
    end
    result = model.process_cell(fabric_cell);
    fabric_cell.outcome = result.describe();
    cells_processed++;
    last_issue_edge = edge_count;
    if (c == trace_context) begin
      note($sformatf("context %0d: %s, %s, expected sequence now %0d", c, fabric_cell.describe(),
                     result.describe(), model.state[c][15:0]));
    end
    touched_state[c] = 1;
    if (fabric_cell.kind() == KIND_REFRESH) begin
      touched_template[c] = 1;
    end
    if (!had_request && model.request[c]) begin
      request_edge[c] = edge_count;
    end
    if (result.drop < 0) begin
      expected.push_back(result);
    end
  endfunction

  function automatic void apply_core_reset();
    core_resets++;
    for (int p = 0; p < 4; p++) begin
      if (plane_current[p] != null) begin
        plane_current[p].discarded = 1;
      end
      discard_pending[p] = 1;
      arrived[p].delete();
    end
    egress_reset_since_open = 1;
    resync_last_accept = -1;
    resync_waiting_rise = 0;
    resync_previous_pass = -1;
    interval_floor = 16'd64;
    if (model == null) begin
      return;
    end

    // Mark what cells in flight may or may not have written
    for (int c = 0; c < CONTEXTS; c++) begin
      if (touched_state[c]) begin
        model.state_unknown[c] = 1;
      end
      if (touched_template[c]) begin
        model.template_unknown[c] = 4'hF;
      end
    end
    expected.delete();
    model.core_reset();
  endfunction

  // Egress receiver

  function automatic void egress_monitor(longint e, bit in_effect);
    bit valid_known = (egress_valid === 1'b0 || egress_valid === 1'b1);
    if (reset_done && !valid_known) begin
      fail("egress_valid is unknown");
    end
    if (judge_reset_edges && in_effect && egress_valid === 1'b1) begin
      fail_once("egress valid in reset", "egress_valid high in a cycle of rst_core_n");
    end

    // Check that a stalled beat is held
    if (egress_previous_stalled && !in_effect) begin
      if (egress_valid !== 1'b1) begin
        fail("egress_valid fell before the beat was accepted");
      end else if (egress_data !== egress_previous_data ||
                   {egress_first, egress_last, egress_empty} !== egress_previous_side) begin
        fail("egress beat changed while egress_ready was low");
      end
    end
    egress_previous_stalled = (egress_valid === 1'b1) && (egress_ready !== 1'b1);
    egress_previous_data = egress_data;
    egress_previous_side = {egress_first, egress_last, egress_empty};

    // Check that the beat fields stay 0 from a core reset to the first beat after it
    if (in_effect) begin
      egress_fields_reset = 1;
    end else if (egress_valid === 1'b1) begin
      egress_fields_reset = 0;
    end
    if (judge_reset_edges && egress_fields_reset && {egress_first, egress_last, egress_empty} !== 9'd0) begin
      fail_once("egress fields after reset",
                $sformatf("egress_first %b, egress_last %b, egress_empty %0d after rst_core_n, before the first beat",
                          egress_first, egress_last, egress_empty));
    end

    if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
      egress_beat(e);
    end
  endfunction

  function automatic void egress_beat(longint e);
    int empty = int'(egress_empty);
    if ($isunknown({egress_first, egress_last, egress_empty})) begin
      fail("egress side signals unknown on an accepted beat");
    end

    // Open a cell on its first beat
    if (egress_first === 1'b1) begin
      if (egress_open) begin
        egress_discards++;
        if (!egress_reset_since_open) begin
          fail($sformatf("egress_first with a cell of %0d beats open and no core reset between",
                         egress_beats));
        end else begin
          note($sformatf("receiver discards an open cell of %0d beat at egress_first", egress_beats));
        end
      end
      egress_open = 1;
      egress_beats = 0;
      egress_bytes.delete();
      egress_reset_since_open = 0;
      egress_first_beats++;
      egress_last_first_edge = e;
    end else if (!egress_open) begin
      fail("egress beat without egress_first and no cell open");
      return;
    end

    for (int k = 0; k < 128; k++) begin
      egress_bytes.push_back(egress_data[8 * k +: 8]);
      if ($isunknown(egress_data[8 * k +: 8]) && egress_beats == 0 && k < 14) begin
        fail_once("egress byte unknown", $sformatf("egress byte %0d of a first beat is unknown", k));
      end
    end
    egress_beats++;
    if (egress_beats > 2) begin
      fail("egress cell longer than two beats");
    end
    if (egress_last !== 1'b1) begin
      if (empty != 0) begin
        fail($sformatf("egress_empty %0d on a beat that is not the last", empty));
      end
      return;
    end

    // Close the cell on its last beat
    begin
      int count = 128 * egress_beats - empty;
      bit [7:0] bytes [$];
      egress_open = 0;
      if (count < 14 || count > 176 || (egress_beats == 2 && count <= 128)) begin
        fail($sformatf("egress cell of %0d beats with egress_empty %0d", egress_beats, empty));
      end
      for (int i = 0; i < count && i < egress_bytes.size(); i++) begin
        bytes.push_back(egress_bytes[i]);
      end
      if (model != null) begin
        model.count(CELLS_OUT, e);
      end
      egress_last_edge = e;
      deliver(bytes);
    end
  endfunction

  function automatic bit result_matches(hdc_result result, bit [7:0] bytes [$]);
    if (result.bytes.size() != bytes.size()) begin
      return 0;
    end
    foreach (bytes[i]) begin
      if (result.bytes[i] != bytes[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void deliver(bit [7:0] bytes [$]);
    int found = -1;
    bit out_of_order = 0;
    if (egress_capture) begin
      egress_captured.push_back(bytes);
    end
    run_issuer();
    if (model == null) begin
      fail("egress cell before the bench set up its model");
      return;
    end

    foreach (expected[i]) begin
      if (result_matches(expected[i], bytes)) begin
        found = i;
        for (int j = 0; j < i; j++) begin
          if (expected[j].context_index == expected[i].context_index ||
              expected[j].plane == expected[i].plane) begin
            out_of_order = 1;
          end
        end
        break;
      end
    end

    // Force issue among the cells already complete, for planes that went idle
    if (found < 0 && !strict_order) begin
      found = force_issue(bytes);
    end

    if (found >= 0) begin
      if (out_of_order || (strict_order && found != 0)) begin
        fail($sformatf("egress order: cell of context %0d plane %0d serial %0d came before context %0d plane %0d serial %0d, which is taken as lost",
                       expected[found].context_index, expected[found].plane, expected[found].serial,
                       expected[0].context_index, expected[0].plane, expected[0].serial));
        for (int i = found - 1; i >= 0; i--) begin
          if (strict_order || expected[i].context_index == expected[found].context_index ||
              expected[i].plane == expected[found].plane) begin
            expected.delete(i);
            found--;
          end
        end
      end
      expected.delete(found);
      cells_matched++;
      return;
    end

    if (race_active) begin
      race_captured.push_back(bytes);
      return;
    end
    report_mismatch(bytes);
  endfunction

  // Issue complete cells ahead of planes still sending, until one explains the egress cell
  function automatic int force_issue(bit [7:0] bytes [$]);
    forever begin
      int best = -1;
      for (int p = 0; p < 4; p++) begin
        if (arrived[p].size() > 0 && (best < 0 || timestamp_earlier(arrived[p][0].timestamp(),
                                                                     arrived[best][0].timestamp()))) begin
          best = p;
        end
      end
      if (best < 0) begin
        return -1;
      end
      begin
        hdc_cell forced = arrived[best].pop_front();
        int before_count = expected.size();
        issue_cell(forced);
        if (expected.size() > before_count && result_matches(expected[expected.size() - 1], bytes)) begin
          return expected.size() - 1;
        end
      end
    end
  endfunction

  function automatic void report_mismatch(bit [7:0] bytes [$]);
    int serial;
    string text = $sformatf("unexpected egress cell of %0d bytes, starting %s%s", bytes.size(),
                            bytes_text(bytes, 0, 16), identify(bytes, serial));
    if (expected.size() == 0) begin
      fail({text, "; no cell was expected"});
      return;
    end
    foreach (expected[i]) begin
      hdc_result candidate = expected[i];
      int first_difference = -1;
      if (i >= 4) begin
        break;
      end
      for (int k = 0; k < bytes.size() && k < candidate.bytes.size(); k++) begin
        if (bytes[k] != candidate.bytes[k]) begin
          first_difference = k;
          break;
        end
      end
      text = {text, $sformatf("\n    pending %0d: context %0d plane %0d serial %0d, %0d bytes, first difference at byte %0d",
                              i, candidate.context_index, candidate.plane, candidate.serial,
                              candidate.bytes.size(), first_difference)};
      if (first_difference >= 0) begin
        text = {text, $sformatf(" (expected %s, seen %s)",
                                bytes_text(candidate.bytes, first_difference, 8),
                                bytes_text(bytes, first_difference, 8))};
      end
    end
    fail(text);

    // Take a damaged cell as the arrival of the cell whose payload it carries
    foreach (expected[i]) begin
      if (expected[i].serial == serial) begin
        expected.delete(i);
        break;
      end
    end
  endfunction

  function automatic void egress_drive();
    bit ready = !egress_hold_low && port_rng.chance(egress_ready_percent);
    if (egress_stall_second_beat && egress_open && egress_beats == 1) begin
      ready = 0;
    end
    if (edge_count + 1 == egress_accept_edge) begin
      ready = 1;
    end
    egress_ready <= ready;
  endfunction

  // Resync sink

  function automatic void resync_monitor(longint e, bit in_effect);
    if (reset_done && resync_valid !== 1'b0 && resync_valid !== 1'b1) begin
      fail("resync_valid is unknown");
    end
    if (judge_reset_edges && in_effect && resync_valid === 1'b1) begin
      fail_once("resync valid in reset", "resync_valid high in a cycle of rst_core_n");
    end
    if (resync_previous_stalled && !in_effect) begin
      if (resync_valid !== 1'b1 || resync_data !== resync_previous_data) begin
        fail("resync request changed before it was accepted");
      end
    end
    resync_previous_stalled = (resync_valid === 1'b1) && (resync_ready !== 1'b1);
    resync_previous_data = resync_data;

    // Check the interval from the last accepted request
    if (resync_valid === 1'b1 && resync_waiting_rise && model != null) begin
      resync_waiting_rise = 0;
      if (e - resync_last_accept < longint'(interval_floor)) begin
        fail($sformatf("resync request presented %0d cycles after the last one, RESYNC_INTERVAL is %0d",
                       e - resync_last_accept, interval_floor));
      end
    end

    if (resync_valid === 1'b1 && resync_ready === 1'b1) begin
      resync_accept(e);
    end
  endfunction

  function automatic void resync_accept(longint e);
    int c = int'(resync_data[8:0]);
    int pass = int'(resync_data[15:9]);
    if (model != null) begin
      model.count(RESYNC_SENT, e);
      if (!model.requested_since_reset[c] && !(race_active && c == race_context)) begin
        fail($sformatf("resync request for context %0d, which no cell asked for", c));
      end
    end
    if (resync_previous_pass == pass && c <= resync_previous_context &&
        e - resync_previous_edge < 120 * CONTEXTS) begin
      fail($sformatf("resync context %0d after context %0d in pass %0d", c, resync_previous_context,
                     pass));
    end
    resync_previous_pass = pass;
    resync_previous_context = c;
    resync_previous_edge = e;
    resync_sent_edge[c] = e;
    resync_last_accept = e;
    resync_waiting_rise = 1;
    if (resync_logging) begin
      resync_log_context.push_back(c);
      resync_log_pass.push_back(pass);
    end

    // Answer with a refresh, as the fabric does
    if (auto_refresh) begin
      send(auto_refresh_plane, refresh_cell(c, -1, -1, -1, port_rng));
      auto_refresh_plane = (auto_refresh_plane + 1) % 4;
    end
  endfunction

  function automatic void resync_drive();
    bit ready = !resync_hold && port_rng.chance(resync_ready_percent);
    if (edge_count + 1 == resync_accept_edge) begin
      ready = 1;
    end
    resync_ready <= ready;
  endfunction

  // AXI monitor

  // Values sampled at a clk_axi edge belong to the cycle that started at the previous one, two core edges back
  function automatic void axi_edge_checks(longint e);
    bit core_seen = (e >= 2) && core_low_at[(e - 2) % 8];
    bit axi_seen = (e >= 2) && axi_low_at[(e - 2) % 8];
    axi_low_at[e % 8] = (rst_axi_n !== 1'b1);

    if (reset_done) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail($sformatf("AXI outputs unknown: awready %b wready %b arready %b bvalid %b rvalid %b", axi_awready,
                       axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end
    if (judge_reset_edges && (core_seen || axi_seen) && (axi_awready === 1'b1 || axi_wready === 1'b1 ||
                                    axi_arready === 1'b1)) begin
      fail_once("axi ready in reset", "AXI ready high in a cycle where a reset is in effect");
    end
    if (judge_reset_edges && axi_seen && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)) begin
      fail_once("axi valid in reset", "AXI response valid in a cycle of rst_axi_n");
    end

    // Hold stalled responses, unless the slave has been reset since
    if (axi_b_stalled && !axi_seen && (axi_bvalid !== 1'b1 || axi_bresp !== axi_b_previous)) begin
      fail("write response changed before it was accepted");
    end
    if (axi_r_stalled && !axi_seen && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== axi_r_previous)) begin
      fail("read response changed before it was accepted");
    end
    axi_b_stalled = (axi_bvalid === 1'b1) && (axi_bready !== 1'b1);
    axi_r_stalled = (axi_rvalid === 1'b1) && (axi_rready !== 1'b1);
    axi_b_previous = axi_bresp;
    axi_r_previous = {axi_rresp, axi_rdata};

    // Count open accesses
    if (rst_axi_n !== 1'b1) begin
      axi_writes_open = 0;
      axi_reads_open = 0;
      return;
    end
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      if (axi_writes_open == 0) begin
        fail("write response with no write open");
      end else begin
        axi_writes_open--;
      end
    end
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      if (axi_reads_open == 0) begin
        fail("read response with no read open");
      end else begin
        axi_reads_open--;
      end
    end
  endfunction

  // Inputs change in the low phase of clk_core, so that every edge samples them settled
  task automatic drive_phase();
    if (clk_core === 1'b1) begin
      @(negedge clk_core);
    end
  endtask

  // AXI master

  // Check the response delay of an access that waits for no slot, write cycle or table cycle, where a valid
  // that rises at the third clk_axi edge after the handshake is first sampled high at the fourth
  function automatic void check_response_delay(bit [15:0] address, bit write, int cycles, bit contended);
    bit waits = (address >= ADDR_STATE && address < ADDR_EDIT) || address[15:2] == ADDR_HOLD[15:2];
    if (write) begin
      waits = waits || (address >= ADDR_TEMPLATE && address[3:2] == 2'd3);
    end else begin
      waits = waits || address >= ADDR_TEMPLATE || (address >= ADDR_EDIT && address < ADDR_EDIT + 16'h0200);
    end
    if (waits || contended || edge_count - core_low_edge < 64) begin
      return;
    end
    if (cycles != RESPONSE_CYCLES + 1) begin
      string what = "read";
      if (write) begin
        what = "write";
      end
      fail($sformatf("%s of 0x%04x: response valid first sampled %0d clk_axi edges after its handshake, expected %0d",
                     what, address, cycles, RESPONSE_CYCLES + 1));
    end
  endfunction

  task automatic serve_write(input bit [15:0] address, input bit [31:0] data,
                             input bit [3:0] strobes, output bit [1:0] response,
                             output bit done);
    bit first_seen = 0;
    bit contended = 0;
    bit address_done = 0;
    bit data_done = 0;
    int address_at = 0;
    int data_at = 0;
    int response_at = 0;
    int cycle = 0;
    done = 0;
    response = 2'b00;
    write_valid_edge = -1;
    if (axi_random_timing) begin
      address_at = axi_rng.chance(50) ? 0 : axi_rng.range(0, 3);
      data_at = axi_rng.chance(50) ? 0 : axi_rng.range(0, 3);
      response_at = axi_rng.chance(60) ? 0 : axi_rng.range(1, 3);
    end
    if (response_wait >= 0) begin
      response_at = response_wait;
    end

    // Send address and data
    while (!(address_done && data_done)) begin
      drive_phase();
      axi_awvalid = !address_done && cycle >= address_at;
      axi_awaddr = address;
      axi_wvalid = !data_done && cycle >= data_at;
      axi_wdata = data;
      axi_wstrb = strobes;
      @(posedge clk_axi);
      if (rst_axi_n !== 1'b1) begin
        axi_master_idle();
        return;
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        address_done = 1;
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        data_done = 1;
      end
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("AXI write of 0x%04x not taken", address));
        axi_master_idle();
        return;
      end
    end
    drive_phase();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_writes_open++;
    contended = read_job;

    // Take the response
    cycle = 0;
    forever begin
      drive_phase();
      axi_bready = (cycle >= response_at);
      @(posedge clk_axi);
      if (rst_axi_n !== 1'b1) begin
        axi_master_idle();
        return;
      end
      if (axi_bvalid === 1'b1 && !first_seen) begin
        first_seen = 1;
        write_valid_edge = edge_count;
        check_response_delay(address, 1, cycle + 1, contended);
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        response = axi_bresp;
        done = 1;
        drive_phase();
        axi_bready = 1'b0;
        return;
      end
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("AXI write of 0x%04x got no response", address));
        axi_master_idle();
        return;
      end
    end
  endtask

  task automatic serve_read(input bit [15:0] address, output bit [31:0] data,
                            output bit [1:0] response, output bit done);
    bit first_seen = 0;
    bit contended = 0;
    int response_at = 0;
    int cycle = 0;
    done = 0;
    data = 0;
    response = 2'b00;
    if (axi_random_timing) begin
      response_at = axi_rng.chance(60) ? 0 : axi_rng.range(1, 3);
    end
    if (response_wait >= 0) begin
      response_at = response_wait;
    end

    // Send the address
    drive_phase();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    forever begin
      @(posedge clk_axi);
      if (rst_axi_n !== 1'b1) begin
        axi_master_idle();
        return;
      end
      if (axi_arready === 1'b1) begin
        drive_phase();
        axi_arvalid = 1'b0;
        break;
      end
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of 0x%04x not taken", address));
        axi_master_idle();
        return;
      end
    end
    axi_reads_open++;
    contended = write_job;

    // Take the data
    cycle = 0;
    forever begin
      drive_phase();
      axi_rready = (cycle >= response_at);
      @(posedge clk_axi);
      if (rst_axi_n !== 1'b1) begin
        axi_master_idle();
        return;
      end
      if (axi_rvalid === 1'b1 && !first_seen) begin
        first_seen = 1;
        check_response_delay(address, 0, cycle + 1, contended);
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        done = 1;
        drive_phase();
        axi_rready = 1'b0;
        if (response != RESP_OKAY && data != 0) begin
          fail($sformatf("read of 0x%04x ends with response %0d and data 0x%08x, not 0", address,
                         response, data));
        end
        return;
      end
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of 0x%04x got no response", address));
        axi_master_idle();
        return;
      end
    end
  endtask

  // Run every access through one process per direction, so that the simulator builds the access code once
  bit write_job = 0;
  bit [15:0] write_job_address;
  bit [31:0] write_job_data;
  bit [3:0] write_job_strobes;
  bit [1:0] write_job_response;
  bit write_job_done;
  longint write_job_valid_edge = -1;
  bit read_job = 0;
  bit [15:0] read_job_address;
  bit [31:0] read_job_data;
  bit [1:0] read_job_response;
  bit read_job_done;

  initial begin
    forever begin
      wait (write_job);
      serve_write(write_job_address, write_job_data, write_job_strobes, write_job_response, write_job_done);
      write_job_valid_edge = write_valid_edge;
      write_job = 0;
    end
  end

  initial begin
    forever begin
      wait (read_job);
      serve_read(read_job_address, read_job_data, read_job_response, read_job_done);
      read_job = 0;
    end
  end

  task automatic axi_write_raw(input bit [15:0] address, input bit [31:0] data,
                               input bit [3:0] strobes, output bit [1:0] response,
                               output bit done);
    wait (!write_job);
    write_job_address = address;
    write_job_data = data;
    write_job_strobes = strobes;
    write_job = 1;
    wait (!write_job);
    response = write_job_response;
    done = write_job_done;
  endtask

  task automatic axi_read_raw(input bit [15:0] address, output bit [31:0] data,
                              output bit [1:0] response, output bit done);
    wait (!read_job);
    read_job_address = address;
    read_job = 1;
    wait (!read_job);
    data = read_job_data;
    response = read_job_response;
    done = read_job_done;
  endtask

  task automatic axi_master_idle();
    drive_phase();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // Register access checked against the model

  // Edge T at which the last write acted in the core, one clk_axi cycle before axi_bvalid rose and so two
  // before the edge that first sampled it high
  function automatic longint write_effect_edge(bit done);
    if (!done || write_job_valid_edge < 0) begin
      return edge_count;
    end
    return write_job_valid_edge - 4;
  endfunction

  task automatic reg_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobes = 4'hF);
    bit [1:0] response;
    bit done;
    bit [1:0] predicted;
    if (address[15:2] == ADDR_RESYNC_INTERVAL[15:2]) begin
      bit [31:0] written = model.merge({16'd0, model.resync_interval}, data, strobes);
      interval_floor = (written[15:0] < model.resync_interval) ? written[15:0] : model.resync_interval;
    end
    axi_write_raw(address, data, strobes, response, done);
    model.effect_edge = write_effect_edge(done);
    predicted = model.write(address, data, strobes);
    model.effect_edge = -1;
    interval_floor = model.resync_interval;
    if (!done) begin
      fail($sformatf("write of 0x%04x did not complete", address));
    end else if (response != predicted) begin
      fail($sformatf("write of 0x%04x: response %0d, expected %0d", address, response, predicted));
    end
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit done;
    bit [31:0] predicted;
    bit known;
    bit [1:0] predicted_response;
    axi_read_raw(address, data, response, done);
    predicted_response = model.read(address, predicted, known);
    if (!done) begin
      fail($sformatf("read of 0x%04x did not complete", address));
    end else if (response != predicted_response) begin
      fail($sformatf("read of 0x%04x: response %0d, expected %0d", address, response,
                     predicted_response));
    end else if (known && data != predicted) begin
      fail($sformatf("read of 0x%04x: 0x%08x, expected 0x%08x", address, data, predicted));
    end
  endtask

  task automatic reg_check(bit [15:0] address);
    bit [31:0] data;
    reg_read(address, data);
  endtask

  // Write and require a given response from both the block and the model
  task automatic write_expect(bit [15:0] address, bit [31:0] data, bit [1:0] wanted, string what);
    bit [1:0] response;
    bit done;
    bit [1:0] predicted;
    axi_write_raw(address, data, 4'hF, response, done);
    predicted = model.write(address, data, 4'hF);
    if (!done || response != wanted || predicted != wanted) begin
      fail($sformatf("%s: write of 0x%04x %s with response %0d, model %0d, expected %0d", what, address,
                     done ? "ended" : "did not end", response, predicted, wanted));
    end
  endtask

  // Read HOLD and require a value
  task automatic hold_expect(bit [31:0] wanted, string what);
    bit [31:0] data;
    reg_read(ADDR_HOLD, data);
    if (data != wanted) begin
      fail($sformatf("%s: HOLD reads 0x%08x, expected 0x%08x", what, data, wanted));
    end
  endtask

  // Read COUNTER_FREEZE and require a value
  task automatic freeze_expect(bit wanted, string what);
    bit [31:0] data;
    reg_read(ADDR_COUNTER_FREEZE, data);
    if (data != {31'd0, wanted}) begin
      fail($sformatf("%s: COUNTER_FREEZE reads 0x%08x, expected %0d", what, data, wanted));
    end
  endtask

  // Waits

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  function automatic bit traffic_busy();
    for (int p = 0; p < 4; p++) begin
      if (plane_queue[p].size() > 0 || plane_current[p] != null || arrived[p].size() > 0) begin
        return 1;
      end
    end
    return expected.size() > 0 || (egress_open && !egress_reset_since_open) || egress_valid === 1'b1;
  endfunction

  // Wait out the skew timeout of each plane in turn after the last cell issued, since a complete head can
  // wait for three planes that go empty one after another, and a dropped cell leaves nothing to wait for
  task automatic wait_drain(string what, int limit = 30000);
    int quiet = 0;
    int settle = QUIET_CYCLES + ((model == null) ? 0 : 3 * (int'(model.skew_timeout) + 2));
    longint start = edge_count;
    while (quiet < QUIET_CYCLES || edge_count - last_issue_edge < settle) begin
      @(negedge clk_core);
      quiet = traffic_busy() ? 0 : quiet + 1;
      if (edge_count - start > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles (queued %0d %0d %0d %0d, arrived %0d %0d %0d %0d, expected %0d)",
                       what, limit, plane_queue[0].size(), plane_queue[1].size(),
                       plane_queue[2].size(), plane_queue[3].size(), arrived[0].size(),
                       arrived[1].size(), arrived[2].size(), arrived[3].size(), expected.size()));
        if (expected.size() > 0) begin
          fail($sformatf("%s: first missing cell is context %0d plane %0d serial %0d, %0d bytes", what,
                         expected[0].context_index, expected[0].plane, expected[0].serial,
                         expected[0].bytes.size()));
        end
        expected.delete();
        for (int p = 0; p < 4; p++) begin
          plane_queue[p].delete();
          arrived[p].delete();
        end
        break;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      touched_state[c] = 0;
      touched_template[c] = 0;
    end
  endtask

  // Compare every counter with the model while the block is idle
  task automatic check_counters(string where);
    resync_hold = 1;
    wait_core(4);
    for (int i = 0; i < COUNTERS; i++) begin
      bit [31:0] data;
      bit [1:0] response;
      bit done;
      axi_read_raw(ADDR_COUNTER + 16'(4 * i), data, response, done);
      if (!done || response != RESP_OKAY) begin
        fail($sformatf("%s: counter %s not read", where, counter_name(i)));
      end else if (data != model.counter[i]) begin
        fail($sformatf("%s: counter %s is %0d, expected %0d", where, counter_name(i), data,
                       model.counter[i]));
      end
    end
    resync_hold = 0;
    note($sformatf("%s: counters checked (out %0d, refresh %0d, gap %0d, stale %0d, kind %0d, length %0d, class %0d, held %0d, resync %0d)",
                   where, model.counter[CELLS_OUT], model.counter[REFRESH_OK], model.counter[DROP_GAP],
                   model.counter[DROP_STALE], model.counter[DROP_KIND], model.counter[DROP_LENGTH],
                   model.counter[DROP_CLASS], model.counter[DROP_HELD], model.counter[RESYNC_SENT]));
  endtask

  // Wait until every context with its request bit set has been requested since
  task automatic check_requests(string where, int limit = 20000);
    longint start = edge_count;
    int missing;
    int first_missing;
    do begin
      wait_core(16);
      missing = 0;
      first_missing = -1;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (model.request[c] && resync_sent_edge[c] <= request_edge[c]) begin
          missing++;
          if (first_missing < 0) begin
            first_missing = c;
          end
        end
      end
    end while (missing > 0 && edge_count - start < limit);
    if (missing > 0) begin
      fail($sformatf("%s: %0d requested contexts never sent on resync, first %0d", where, missing,
                     first_missing));
    end
  endtask

  // Resets

  task automatic core_reset_pulse(int cycles = CORE_RESET_CYCLES);
    @(posedge clk_core);
    drive_phase();
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    drive_phase();
    rst_core_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(int cycles = AXI_RESET_CYCLES);
    @(posedge clk_axi);
    drive_phase();
    rst_axi_n = 1'b0;
    axi_master_idle();
    repeat (cycles) @(posedge clk_axi);
    drive_phase();
    rst_axi_n = 1'b1;
  endtask

  // Edit table

  function automatic bit [31:0] random_entry(bit all_active, int index);
    int kind;
    int width = rng.below(4);
    int offset = rng.chance(25) ? rng.range(58, 63) : rng.below(64);
    bit [7:0] adjust = 8'(rng.next());
    bit coverage = rng.chance(60);
    if (all_active) begin
      case (index)
        0: kind = EDIT_INCREMENT;
        1: kind = EDIT_REPLACE;
        2: kind = EDIT_LENGTH;
        3: kind = EDIT_CHECKSUM;
        default: kind = rng.range(1, 4);
      endcase
    end else begin
      kind = rng.below(8);
    end
    return {12'd0, adjust, coverage, 6'(offset), 2'(width), 3'(kind)};
  endfunction

  task automatic program_classes(bit all_active);
    reg_write(ADDR_CLASS_VALID, 32'h0);
    for (int k = 0; k < CLASSES; k++) begin
      for (int e = 0; e < edits; e++) begin
        reg_write(ADDR_EDIT + 16'(32 * k + 4 * e), random_entry(all_active, e));
      end
    end
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    note($sformatf("edit table programmed, %0d edits in each of 16 classes", edits));
  endtask

  // Bring contexts into sync with one refresh each
  task automatic refresh_contexts(int contexts [$], bit drain = 1);
    foreach (contexts[i]) begin
      choose_context(contexts[i]);
      send(i % 4, refresh_cell(contexts[i]));
    end
    if (drain) begin
      wait_drain("refresh");
    end
  endtask

  // Bench start

  task automatic bench_start();
    bit [31:0] data;
    bit [1:0] response;
    bit done;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_context));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    normal_only = $test$plusargs("normal_only");
    void'($value$plusargs("egress_percent=%d", egress_override));
    void'($value$plusargs("plane_percent=%d", plane_override));
    rng = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    port_rng = new(64'(seed) * 64'h2000_0003 + 64'(part_name.len()));
    feed_rng = new(64'(seed) * 64'h3000_0005);
    axi_rng = new(64'(seed) * 64'h4000_0007);
    for (int c = 0; c < CONTEXTS; c++) begin
      fabric_sequence[c] = 16'(rng.next());
      request_edge[c] = -1;
      resync_sent_edge[c] = -2;
      choose_context(c);
    end
    for (int p = 0; p < 4; p++) begin
      plane_data[p] = '0;
    end
    note($sformatf("start, part '%s', seed %0d, clk_core period %0.3f ns", part_name, seed, period_ns));

    // Reset both domains
    judge_reset_edges = (test_name != "xcheck");
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (test_name == "xcheck" ? AXI_RESET_CYCLES + 1 : 4 * CORE_RESET_CYCLES) @(posedge clk_axi);
    drive_phase();
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    reset_done = 1;
    repeat (4) @(posedge clk_axi);

    // Read the sizing parameter
    axi_read_raw(ADDR_PARAMS, data, response, done);
    edits = int'(data[3:0]);
    if (!done || response != RESP_OKAY || edits < 4 || edits > 8) begin
      fail($sformatf("PARAMS reads 0x%08x, response %0d", data, response));
      edits = 6;
    end
`ifdef BENCH_EDITS
    if (edits != `BENCH_EDITS) begin
      fail($sformatf("PARAMS gives %0d edits per class, the build asked for %0d", edits, `BENCH_EDITS));
    end
`endif
    model = new(edits);
    note($sformatf("PARAMS gives %0d edits per class", edits));
    reg_check(ADDR_ID);

    // Give each plane a cell to discard after the reset
    for (int p = 0; p < 4; p++) begin
      send(p, new_cell(2, p, 0, 0, random_delta()));
    end
    wait_drain("first cells after reset");
  endtask

  task automatic finish_bench();
    wait_core(8);
    errors += model.faults;
    note($sformatf("%0d cells checked out of %0d processed, %0d core resets", cells_matched,
                   cells_processed, core_resets));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      finish_now();
    end
  endtask

  // Races between one context's cells and AXI accesses

  task automatic race_begin(int c);
    race_active = 1;
    race_context = c;
    race_base = model.clone();
    race_cells.delete();
    race_captured.delete();
    race_op_group.delete();
    race_op_write.delete();
    race_op_address.delete();
    race_op_data.delete();
    race_op_strobes.delete();
    race_op_response.delete();
    race_op_read.delete();
    race_op_done.delete();
  endtask

  task automatic race_write(int group, bit [15:0] address, bit [31:0] data, bit [3:0] strobes = 4'hF);
    bit [1:0] response;
    bit done;
    axi_write_raw(address, data, strobes, response, done);
    race_op_group.push_back(group);
    race_op_write.push_back(1);
    race_op_address.push_back(address);
    race_op_data.push_back(data);
    race_op_strobes.push_back(strobes);
    race_op_response.push_back(response);
    race_op_read.push_back(0);
    race_op_done.push_back(done);
  endtask

  task automatic race_read(int group, bit [15:0] address);
    bit [1:0] response;
    bit done;
    bit [31:0] data;
    axi_read_raw(address, data, response, done);
    race_op_group.push_back(group);
    race_op_write.push_back(0);
    race_op_address.push_back(address);
    race_op_data.push_back(0);
    race_op_strobes.push_back(0);
    race_op_response.push_back(response);
    race_op_read.push_back(data);
    race_op_done.push_back(done);
  endtask

  // Apply one group of accesses to a trial model, and check what the reads saw
  function automatic bit race_apply(hdc_ref_model trial, int group);
    foreach (race_op_group[i]) begin
      if (race_op_group[i] != group) begin
        continue;
      end
      if (!race_op_done[i]) begin
        return 0;
      end
      if (race_op_write[i]) begin
        if (trial.write(race_op_address[i], race_op_data[i], race_op_strobes[i]) != race_op_response[i]) begin
          return 0;
        end
      end else begin
        bit [31:0] data;
        bit known;
        bit [1:0] response = trial.read(race_op_address[i], data, known);
        if (response != race_op_response[i] || (known && data != race_op_read[i])) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit race_try(int positions [$], hdc_ref_model trial);
    int seen = 0;
    for (int i = 0; i <= race_cells.size(); i++) begin
      foreach (positions[g]) begin
        if (positions[g] == i && !race_apply(trial, g)) begin
          return 0;
        end
      end
      if (i < race_cells.size()) begin
        hdc_result result = trial.process_cell(race_cells[i]);
        if (result.drop < 0) begin
          if (seen >= race_captured.size()) begin
            return 0;
          end
          if (!result_matches(result, race_captured[seen])) begin
            return 0;
          end
          seen++;
        end
      end
    end
    return seen == race_captured.size();
  endfunction

  // Find a slot order of the groups among the cells that explains what was seen
  task automatic race_end(string what);
    int groups = 0;
    int n;
    int found = 0;
    int positions [$];
    hdc_ref_model trial;
    wait_drain(what);
    foreach (race_op_group[i]) begin
      if (race_op_group[i] + 1 > groups) begin
        groups = race_op_group[i] + 1;
      end
    end
    n = race_cells.size();
    for (int a = 0; a <= n && !found; a++) begin
      for (int b = (groups > 1 ? a : n); b <= n && !found; b++) begin
        positions.delete();
        positions.push_back(a);
        if (groups > 1) begin
          positions.push_back(b);
        end
        trial = race_base.clone();
        if (race_try(positions, trial)) begin
          found = 1;
          model.adopt(trial, race_context, race_base);
          if (groups > 1) begin
            note($sformatf("%s: %0d cells, accesses fell before cells %0d and %0d", what, n, a, b));
          end else begin
            note($sformatf("%s: %0d cells, access fell before cell %0d", what, n, a));
          end
        end
      end
    end
    if (!found) begin
      string text = $sformatf("%s: no slot order of the AXI accesses among the %0d cells of context %0d explains the %0d cells seen",
                              what, n, race_context, race_captured.size());
      foreach (race_op_group[i]) begin
        text = {text, $sformatf("\n    access %0d: %s 0x%04x data 0x%08x strobes %b, response %0d, read 0x%08x",
                                i, race_op_write[i] ? "write" : "read", race_op_address[i],
                                race_op_data[i], race_op_strobes[i], race_op_response[i],
                                race_op_read[i])};
      end
      foreach (race_cells[i]) begin
        text = {text, "\n    cell ", race_cells[i].describe()};
      end
      fail(text);
      model.copy_from(race_base);
      model.state_unknown[race_context] = 1;
      model.template_unknown[race_context] = 4'hF;
      model.in_sync[race_context] = 0;
    end
    race_active = 0;
    race_context = -1;
  endtask

  // Workload

  task automatic run_workload();
    int contexts [$];
    int spare [$];
    int per_plane = 700;
    longint window_count = 0;
    longint window_start = 0;
    longint download_start = 0;
    longint download_end = 0;
    int lane;
    real rate;
    watchdog_limit = 60000;
    void'($value$plusargs("cells=%d", per_plane));
    program_classes(1);

    // Queue refreshes and then the whole stream, so that every plane stays full
    for (int c = 0; c < 32; c++) begin
      contexts.push_back(c);
      contexts.push_back(256 + c);
    end
    for (int c = 0; c < 4; c++) begin
      spare.push_back(100 + c);
      spare.push_back(356 + c);
    end
    foreach (contexts[i]) begin
      choose_context(contexts[i]);
      send(i % 4, refresh_cell(contexts[i]));
    end
    for (int i = 0; i < 4 * per_plane; i++) begin
      int c = contexts[rng.below(contexts.size())];
      send(i % 4, rng.chance(3) ? refresh_cell(c) : normal_cell(c));
    end
    note($sformatf("%0d cells queued on four planes", 4 * per_plane + contexts.size()));

    // Hold the first spare context ahead of the window, since a hold write takes a slot and a commit needs it
    fork
      begin
        wait_core(100);
        reg_write(ADDR_HOLD, 32'h8000_0000 | spare[0]);
        wait_core(500);
        download_start = edge_count;
        for (int round = 0; round < 8; round++) begin
          for (int lane = 0; lane < 4; lane++) begin
            for (int word = 0; word < 4; word++) begin
              reg_write(ADDR_TEMPLATE + 16'(64 * spare[0] + 16 * lane + 4 * word), rng.next());
            end
          end
        end
        download_end = edge_count;
        note($sformatf("eight template downloads of context %0d took cycles %0d to %0d", spare[0],
                       download_start, download_end));
      end
      begin
        wait_core(400);
        window_count = egress_first_beats;
        window_start = edge_count;
        $display("FIGURE window_start_ns %0.3f", $realtime);
        note("rate window opens");
        wait_core(RATE_WINDOW);
        window_count = egress_first_beats - window_count;
        $display("FIGURE window_end_ns %0.3f", $realtime);
        note($sformatf("rate window closes, %0d cells in %0d cycles", window_count, RATE_WINDOW));
      end
    join
    if (download_start < window_start || download_end > window_start + RATE_WINDOW) begin
      fail("template download did not fall inside the rate window");
    end
    rate = real'(window_count) / (real'(RATE_WINDOW) * period_ns) * 1000.0;
    rate = $floor(rate * 100.0) / 100.0;
    $display("FIGURE mcells_per_s %0.2f", rate);
    if (rate < RATE_LIMIT) begin
      fail($sformatf("rate %0.2f Mcells/s is below %0d", rate, RATE_LIMIT));
    end
    wait_drain("workload stream", 60000);
    check_counters("after the stream");

    // Install templates under hold and use them
    foreach (spare[i]) begin
      int c = spare[i];
      fabric_header_length[c] = rng.range(14, 64);
      fabric_class[c] = rng.below(CLASSES);
      if (i > 0) begin
        reg_write(ADDR_HOLD, 32'h8000_0000 | c);
        for (int word = 0; word < 16; word++) begin
          reg_write(ADDR_TEMPLATE + 16'(64 * c + 4 * word), rng.next());
        end
      end
      reg_write(ADDR_STATE + 16'(4 * c), {5'(rng.next()), 4'(fabric_class[c]),
                                          7'(fabric_header_length[c]), fabric_sequence[c]});
      reg_write(ADDR_HOLD, c);
      lane = rng.below(4);
      reg_check(ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * rng.below(4)));
    end
    for (int i = 0; i < 64; i++) begin
      send(i % 4, normal_cell(spare[i % spare.size()]));
    end
    wait_drain("downloaded contexts");
    check_counters("end");
  endtask

  // Latency

  task automatic run_latency();
    int contexts [4] = '{10, 300, 20, 400};
    int worst = -1000;
    int best = 1000;
    watchdog_limit = 40000;
    program_classes(1);
    for (int p = 0; p < 4; p++) begin
      choose_context(contexts[p]);
      send(p, refresh_cell(contexts[p]));
    end
    wait_drain("refresh");
    for (int p = 0; p < 4; p++) begin
      int plane_worst = -1000;
      int plane_best = 1000;
      for (int variant = 0; variant < 8; variant++) begin
        hdc_cell fabric_cell;
        longint first_before;
        longint start;
        int latency;
        int c = contexts[p];
        wait_core(int'(model.skew_timeout) + 24 + variant % 2);
        case (variant / 2)
          0: fabric_cell = refresh_cell(c, fabric_header_length[c], fabric_class[c], 0);
          1: fabric_cell = normal_cell(c, 0);
          2: fabric_cell = normal_cell(c, 112);
          default: fabric_cell = normal_cell(c);
        endcase
        first_before = egress_first_beats;
        send(p, fabric_cell);
        start = edge_count;
        while (egress_first_beats == first_before && edge_count - start < 300) begin
          wait_core(1);
        end
        if (egress_first_beats == first_before || !fabric_cell.arrived) begin
          fail($sformatf("isolated cell on plane %0d never left", p));
        end else begin
          latency = int'(egress_last_first_edge - fabric_cell.arrival_edge) - HEAD_DELAY;
          plane_worst = (latency > plane_worst) ? latency : plane_worst;
          plane_best = (latency < plane_best) ? latency : plane_best;
        end
        wait_drain("isolated cell");
      end
      note($sformatf("plane %0d: latency %0d to %0d cycles (eighth beat to first egress beat %0d to %0d, D = %0d)",
                     p, plane_best, plane_worst, plane_best + HEAD_DELAY, plane_worst + HEAD_DELAY,
                     HEAD_DELAY));
      worst = (plane_worst > worst) ? plane_worst : worst;
      best = (plane_best < best) ? plane_best : best;
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles is above %0d", worst, LATENCY_LIMIT));
    end
    check_counters("end");
  endtask

  // Random traffic

  // Queue one random cell: mostly normal, with gaps, refreshes and every kind of bad cell
  function automatic void random_cell(int contexts [$], int p);
    int c = contexts[rng.below(contexts.size())];
    int pick = normal_only ? 99 : rng.below(100);
    hdc_cell fabric_cell;
    if (pick < 5) begin
      fabric_sequence[c] += 16'(rng.range(1, 3));
      fabric_cell = normal_cell(c);
    end else if (pick < 9) begin
      fabric_cell = refresh_cell(c);
    end else if (pick < 11) begin
      int kind = rng.range(2, 3);
      int length = rng.below(128);
      fabric_cell = new_cell(kind, c, fabric_sequence[c], length, random_delta());
    end else if (pick < 12) begin
      int length = rng.range(113, 127);
      fabric_cell = new_cell(KIND_NORMAL, c, fabric_sequence[c], length, random_delta());
    end else if (pick < 13) begin
      int header_length = rng.chance(50) ? rng.range(0, 13) : rng.range(65, 127);
      fabric_cell = refresh_cell(c, header_length, -1, 0);
    end else if (pick < 15) begin
      fabric_cell = normal_cell(c);
      fabric_cell.framing = rng.range(1, 8);
      fabric_sequence[c]--;
    end else begin
      fabric_cell = normal_cell(c);
    end
    send(p, fabric_cell);
  endfunction

  function automatic void pick_contexts(ref int contexts [$], input int count);
    bit taken [CONTEXTS];
    contexts.delete();
    while (contexts.size() < count) begin
      int c = rng.below(CONTEXTS);
      if (!taken[c]) begin
        taken[c] = 1;
        contexts.push_back(c);
      end
    end
  endfunction

  // Stir the planes and the egress while queued traffic runs
  task automatic stir_traffic(int rounds, bit backpressure);
    for (int round = 0; round < rounds && traffic_busy(); round++) begin
      int p;
      wait_core(rng.range(40, 120));
      p = rng.below(4);
      plane_pause[p] = rng.range(1, int'(model.skew_timeout) / 2);
      if (backpressure && rng.chance(30)) begin
        egress_hold_low = 1;
        wait_core(rng.range(30, 150));
        egress_hold_low = 0;
      end
    end
  endtask

  task automatic run_traffic();
    int contexts [$];
    watchdog_limit = 150000;
    program_classes(0);
    reg_write(ADDR_RESYNC_INTERVAL, 16);
    pick_contexts(contexts, 40);
    refresh_contexts(contexts);
    auto_refresh = 1;
    axi_random_timing = 1;

    // Skewed planes with egress backpressure
    for (int p = 0; p < 4; p++) begin
      plane_percent[p] = rng.range(55, 100);
      plane_pause[p] = rng.range(0, 4);
    end
    egress_ready_percent = (egress_override >= 0) ? egress_override : 70;
    resync_ready_percent = 50;
    for (int p = 0; p < 4 && plane_override >= 0; p++) begin
      plane_percent[p] = plane_override;
    end
    for (int i = 0; i < 1000; i++) begin
      random_cell(contexts, rng.below(4));
    end
    note($sformatf("1000 random cells queued, plane speeds %0d %0d %0d %0d percent", plane_percent[0],
                   plane_percent[1], plane_percent[2], plane_percent[3]));
    stir_traffic(200, 1);
    wait_drain("random traffic", 80000);
    check_requests("random traffic");
    wait_drain("answers to requests");
    check_counters("random traffic");

    // Heavy backpressure on full planes
    egress_ready_percent = 25;
    for (int p = 0; p < 4; p++) begin
      plane_percent[p] = 100;
    end
    for (int i = 0; i < 400; i++) begin
      random_cell(contexts, i % 4);
    end
    note("400 cells queued against an egress ready 25 percent of cycles");
    stir_traffic(100, 1);
    wait_drain("heavy backpressure", 80000);
    egress_ready_percent = 100;
    check_requests("heavy backpressure");
    wait_drain("answers to requests");
    check_counters("end");
  endtask

  // Plane idle, late and skewed

  // Hold the egress while two full planes fill, in each phase, so that the stall catches a picked cell before its row 1 is read
  task automatic stall_before_row1(int first_context, int second_context);
    for (int phase = 0; phase < 8; phase++) begin
      longint first = egress_first_beats;
      longint start = edge_count;
      for (int i = 0; i < 40; i++) begin
        send(0, normal_cell(first_context));
        send(1, normal_cell(second_context));
      end
      while (egress_first_beats < first + 8 && edge_count - start < 400) begin
        wait_core(1);
      end
      wait_core(phase);
      egress_hold_low = 1;
      start = edge_count;
      while (plane_ready[1:0] !== 2'b00 && edge_count - start < 600) begin
        wait_core(1);
      end
      wait_core(24);
      egress_hold_low = 0;
      note($sformatf("phase %0d: egress_ready low from edge %0d to %0d while planes 0 and 1 filled", phase,
                     start + 1, edge_count));
      wait_drain("planes filled behind a stall");
    end
  endtask

  task automatic run_planes();
    int contexts [$];
    int late [$];
    int own [4][$];
    longint count;
    longint start;
    real rate;
    watchdog_limit = 80000;
    program_classes(1);
    pick_contexts(contexts, 48);
    for (int i = 0; i < 12; i++) begin
      late.push_back(contexts.pop_back());
    end
    refresh_contexts(contexts);
    refresh_contexts(late);

    // Three full planes and one idle
    for (int i = 0; i < 3 * 240; i++) begin
      send(i % 3, normal_cell(contexts[rng.below(contexts.size())]));
    end
    wait_core(300);
    count = egress_first_beats;
    wait_core(1200);
    count = egress_first_beats - count;
    rate = real'(count) / 1200.0;
    note($sformatf("three planes with plane 3 idle: %0.4f cells per cycle, the planes supply 0.375",
                   rate));
    if (rate < 0.371) begin
      fail($sformatf("three planes run at %0.4f cells per cycle while plane 3 is idle", rate));
    end
    wait_drain("three planes");

    // A late plane whose cells carry earlier timestamps
    strict_order = 0;
    begin
      hdc_cell held [$];
      for (int i = 0; i < 24; i++) begin
        held.push_back(normal_cell(late[rng.below(late.size())]));
      end
      for (int i = 0; i < 3 * 80; i++) begin
        send(i % 3, normal_cell(contexts[rng.below(contexts.size())]));
      end
      start = egress_first_beats;
      wait_core(200);
      note($sformatf("plane 3 late: %0d cells left the other planes before it started",
                     egress_first_beats - start));
      if (egress_first_beats - start < 60) begin
        fail("the other planes waited for the late plane");
      end
      foreach (held[i]) begin
        send(3, held[i]);
      end
    end
    wait_drain("late plane");
    strict_order = 1;

    // Skewed starts and speeds on shared contexts
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++) begin
        plane_percent[p] = rng.range(50, 100);
        plane_pause[p] = rng.range(0, 4);
      end
      for (int i = 0; i < 160; i++) begin
        int p = rng.below(4);
        send(p, normal_cell(contexts[rng.below(contexts.size())]));
      end
      stir_traffic(30, 0);
      wait_drain("skewed planes");
    end
    note("skewed planes done");

    // Idle as soon as empty, with a plane of its own for each context
    reg_write(ADDR_SKEW_TIMEOUT, 0);
    strict_order = 0;
    foreach (contexts[i]) begin
      own[i % 4].push_back(contexts[i]);
    end
    for (int i = 0; i < 200; i++) begin
      int p = rng.below(4);
      send(p, normal_cell(own[p][rng.below(own[p].size())]));
    end
    stir_traffic(20, 0);
    wait_drain("skew timeout 0");
    strict_order = 1;
    for (int p = 0; p < 4; p++) begin
      plane_percent[p] = 100;
    end
    reg_write(ADDR_SKEW_TIMEOUT, 16);
    stall_before_row1(contexts[0], contexts[1]);
    for (int p = 0; p < 4; p++) begin
      empty_not_idle(p, contexts[2 * p], contexts[2 * p + 1]);
    end
    check_counters("end");
  endtask

  // Let plane p go empty, then start an earlier cell on it before SKEW_TIMEOUT has passed, so that a later
  // cell complete on the next plane must wait for it
  task automatic empty_not_idle(int p, int c, int other);
    int errors_before = errors;
    int q = (p + 1) % 4;
    longint start = edge_count;
    hdc_cell first = normal_cell(c);
    hdc_cell earlier = normal_cell(c);
    hdc_cell later = normal_cell(other);
    reg_write(ADDR_SKEW_TIMEOUT, 80);
    send(p, first);
    while (!first.arrived && edge_count - start < 1000) begin
      wait_core(1);
    end
    plane_pause[p] = 30;
    send(p, earlier);
    send(q, later);
    wait_drain("empty_not_idle");
    expect_outcome(earlier, "sent", "empty_not_idle");
    expect_outcome(later, "sent", "empty_not_idle");
    reg_write(ADDR_SKEW_TIMEOUT, 16);
    directed_done($sformatf("empty_not_idle on plane %0d", p), errors_before);
  endtask

  // Gaps, stale contexts and resync

  // Leave two contexts stale with nothing to answer them, and follow their requests over four passes
  task automatic pass_count_steps(int low_context, int high_context);
    longint start;
    resync_log_context.delete();
    resync_log_pass.delete();
    auto_refresh = 0;
    resync_ready_percent = 100;
    fabric_sequence[low_context] += 16'd3;
    fabric_sequence[high_context] += 16'd3;
    send(0, normal_cell(low_context));
    send(1, normal_cell(high_context));
    wait_drain("two gaps");
    resync_logging = 1;
    start = edge_count;
    while (resync_log_context.size() < 8 && edge_count - start < 8 * CONTEXTS) begin
      wait_core(16);
    end
    resync_logging = 0;
    if (resync_log_context.size() < 8) begin
      fail($sformatf("two stale contexts got %0d requests in %0d cycles", resync_log_context.size(), 8 * CONTEXTS));
      resync_log_context.delete();
    end
    for (int i = 1; i < resync_log_context.size(); i++) begin
      int step = (resync_log_context[i - 1] == high_context) ? 1 : 0;
      if (resync_log_context[i] == resync_log_context[i - 1] ||
          (resync_log_context[i] != low_context && resync_log_context[i] != high_context) ||
          resync_log_pass[i] != (resync_log_pass[i - 1] + step) % 128) begin
        fail($sformatf("resync request %0d is context %0d in pass %0d after context %0d in pass %0d", i,
                       resync_log_context[i], resync_log_pass[i], resync_log_context[i - 1],
                       resync_log_pass[i - 1]));
      end
    end
    if (resync_log_context.size() > 0) begin
      note($sformatf("contexts %0d and %0d requested in passes %0d to %0d", low_context, high_context,
                     resync_log_pass[0], resync_log_pass[resync_log_pass.size() - 1]));
    end
    send(2, refresh_cell(low_context));
    send(3, refresh_cell(high_context));
    wait_drain("stale pair refreshed");
    resync_ready_percent = 60;
    auto_refresh = 1;
  endtask

  task automatic run_resync();
    int contexts [$];
    int gapped [$];
    longint start;
    watchdog_limit = 150000;
    program_classes(0);
    reg_write(ADDR_RESYNC_INTERVAL, 12);
    for (int c = 0; c < 48; c++) begin
      contexts.push_back(c);
      contexts.push_back(256 + c);
    end
    refresh_contexts(contexts);
    foreach (contexts[i]) begin
      send(i % 4, normal_cell(contexts[i]));
    end
    wait_drain("in sync");

    // Gap half of the contexts, then send them more cells
    foreach (contexts[i]) begin
      if (i % 2 == 0) begin
        gapped.push_back(contexts[i]);
        fabric_sequence[contexts[i]] += 16'(rng.range(1, 5));
      end
    end
    for (int round = 0; round < 2; round++) begin
      foreach (contexts[i]) begin
        int p = rng.below(4);
        send(p, normal_cell(contexts[i]));
      end
    end
    wait_drain("gaps");
    foreach (gapped[i]) begin
      if (!model.request[gapped[i]]) begin
        fail($sformatf("context %0d has no request after its gap", gapped[i]));
      end
    end
    check_requests("gaps");
    note($sformatf("%0d gapped contexts requested", gapped.size()));
    check_counters("gaps");

    // Answer the requests on the next passes
    auto_refresh = 1;
    resync_ready_percent = 60;
    start = edge_count;
    while (edge_count - start < 30000) begin
      int open = 0;
      wait_core(64);
      for (int c = 0; c < CONTEXTS; c++) begin
        open += model.request[c];
      end
      if (open == 0 && !traffic_busy()) begin
        break;
      end
    end
    wait_drain("refresh answers");
    foreach (contexts[i]) begin
      if (model.request[contexts[i]] || !model.in_sync[contexts[i]]) begin
        fail($sformatf("context %0d not restored by its refresh", contexts[i]));
      end
      send(i % 4, normal_cell(contexts[i]));
    end
    wait_drain("restored");
    check_counters("restored");
    pass_count_steps(contexts[3], contexts[contexts.size() - 3]);

    // A refresh racing a gap, in both orders and with equal timestamps
    for (int round = 0; round < 8; round++) begin
      int c = contexts[round];
      bit refresh_first = round[0];
      bit equal = round[1];
      bit [15:0] time_value = next_timestamp;
      hdc_cell gap_cell;
      hdc_cell fresh;
      fabric_sequence[c] += 16'd2;
      gap_cell = normal_cell(c);
      fresh = refresh_cell(c);
      gap_cell.set_beat0(KIND_NORMAL, c, gap_cell.sequence_number(),
                         refresh_first ? time_value + 16'(!equal) : time_value,
                         gap_cell.payload_length(), gap_cell.delta());
      fresh.set_beat0(KIND_REFRESH, c, fresh.sequence_number(),
                      refresh_first ? time_value : time_value + 16'(!equal),
                      fresh.payload_length(), fresh.delta());
      next_timestamp = time_value + 16'd2;
      send(refresh_first ? 1 : 0, gap_cell);
      send(refresh_first ? 0 : 1, fresh);
      send(2, normal_cell(c));
    end
    wait_drain("refresh racing a gap");
    check_requests("refresh racing a gap");
    wait_drain("answers");

    // Core reset in traffic, then a request for every context seen
    auto_refresh = 0;
    reg_write(ADDR_RESYNC_INTERVAL, 4);
    for (int i = 0; i < 200; i++) begin
      send(i % 4, normal_cell(contexts[rng.below(contexts.size())]));
    end
    wait_core(120);
    note("core reset in traffic");
    core_reset_pulse();
    wait_core(4);
    wait_drain("traffic cut by reset");
    reg_write(ADDR_RESYNC_INTERVAL, 4);
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    for (int p = 0; p < 4; p++) begin
      send(p, new_cell(3, contexts[p], 0, 0, random_delta()));
    end
    foreach (contexts[i]) begin
      send(i % 4, normal_cell(contexts[i]));
    end
    wait_drain("stale after reset");
    foreach (contexts[i]) begin
      if (!model.request[contexts[i]]) begin
        fail($sformatf("context %0d has no request after the core reset", contexts[i]));
      end
    end
    check_requests("after core reset", 40000);
    note($sformatf("every one of %0d contexts requested after the core reset", contexts.size()));
    auto_refresh = 1;
    start = edge_count;
    while (edge_count - start < 40000) begin
      int open = 0;
      wait_core(64);
      for (int c = 0; c < CONTEXTS; c++) begin
        open += model.request[c];
      end
      if (open == 0 && !traffic_busy()) begin
        break;
      end
    end
    wait_drain("refresh after reset");
    foreach (contexts[i]) begin
      if (!model.in_sync[contexts[i]]) begin
        fail($sformatf("context %0d not restored after the core reset", contexts[i]));
      end
      send(i % 4, normal_cell(contexts[i]));
    end
    wait_drain("restored after reset");
    check_counters("restored after reset");
    resync_withdrawn(contexts[7]);
    check_counters("end");
  endtask

  // A request held by resync_ready low when rst_core_n comes
  task automatic resync_withdrawn(int c);
    int errors_before = errors;
    longint start;
    hdc_cell stale;
    auto_refresh = 0;
    resync_hold = 1;
    fabric_sequence[c] += 16'd3;
    send(0, normal_cell(c));
    wait_drain("resync_withdrawn gap");
    start = edge_count;
    while (!(resync_valid === 1'b1 && int'(resync_data[8:0]) == c) && edge_count - start < 4 * CONTEXTS) begin
      wait_core(1);
    end
    if (resync_valid !== 1'b1 || int'(resync_data[8:0]) != c) begin
      fail($sformatf("resync_withdrawn: no request presented for context %0d", c));
    end
    wait_core(6);

    // Reset with the request still presented
    @(posedge clk_core);
    drive_phase();
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    drive_phase();
    if (resync_valid !== 1'b0) begin
      fail("resync_withdrawn: resync_valid still high in the core reset");
    end
    repeat (CORE_RESET_CYCLES - 2) @(posedge clk_core);
    drive_phase();
    rst_core_n = 1'b1;
    resync_hold = 0;

    // No request until the next cell of the context
    wait_core(200);
    if (model.counter[RESYNC_SENT] != 0) begin
      fail($sformatf("resync_withdrawn: %0d requests sent after the reset with no cell", model.counter[RESYNC_SENT]));
    end
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    absorb_discards(c ^ 1);
    stale = normal_cell(c);
    send(1, stale);
    wait_drain("resync_withdrawn cell");
    expect_outcome(stale, "dropped as DROP_STALE", "resync_withdrawn");
    check_requests("resync_withdrawn");
    send(2, refresh_cell(c));
    send(3, normal_cell(c));
    wait_drain("resync_withdrawn restored");
    directed_done("resync_withdrawn", errors_before);
  endtask

  // AXI accesses, alone and against cells

  task automatic arbitration_check();
    bit [31:0] read_value;
    bit [1:0] read_response;
    bit [1:0] write_response;
    bit read_done;
    bit write_done;
    bit saved = axi_random_timing;
    axi_random_timing = 0;

    // After a write, a waiting read goes first
    reg_write(ADDR_SKEW_TIMEOUT, 20);
    fork
      axi_write_raw(ADDR_SKEW_TIMEOUT, 30, 4'hF, write_response, write_done);
      axi_read_raw(ADDR_SKEW_TIMEOUT, read_value, read_response, read_done);
    join
    void'(model.write(ADDR_SKEW_TIMEOUT, 30, 4'hF));
    if (!read_done || !write_done || read_value != 20) begin
      fail($sformatf("read and write waiting after a write: read gave %0d, expected 20 from the read going first",
                     read_value));
    end

    // After a read, a waiting write goes first
    reg_check(ADDR_SKEW_TIMEOUT);
    fork
      axi_write_raw(ADDR_SKEW_TIMEOUT, 40, 4'hF, write_response, write_done);
      axi_read_raw(ADDR_SKEW_TIMEOUT, read_value, read_response, read_done);
    join
    void'(model.write(ADDR_SKEW_TIMEOUT, 40, 4'hF));
    if (!read_done || !write_done || read_value != 40) begin
      fail($sformatf("read and write waiting after a read: read gave %0d, expected 40 from the write going first",
                     read_value));
    end
    reg_write(ADDR_SKEW_TIMEOUT, 16);
    axi_random_timing = saved;
    note("read and write arbitration checked");
  endtask

  task automatic register_checks();
    bit [15:0] unmapped [7] = '{16'h001C, 16'h00FC, 16'h0134, 16'h1800, 16'h1FFC, 16'h2200, 16'h7FFC};

    // Reset values
    reg_check(ADDR_SKEW_TIMEOUT);
    reg_check(ADDR_RESYNC_INTERVAL);
    reg_check(ADDR_CLASS_VALID);
    reg_check(ADDR_HOLD);
    freeze_expect(0, "reset value");
    for (int i = 0; i < COUNTERS; i++) begin
      reg_check(ADDR_COUNTER + 16'(4 * i));
    end

    // Read-only registers, strobes and ignored address bits
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_check(ADDR_ID);
    reg_write(ADDR_PARAMS, 32'h0);
    reg_check(ADDR_PARAMS);
    reg_write(ADDR_SKEW_TIMEOUT, 32'hAABB_CC21, 4'b0001);
    reg_check(ADDR_SKEW_TIMEOUT);
    reg_write(ADDR_SKEW_TIMEOUT, 32'h0000_00FF, 4'b0010);
    reg_check(ADDR_SKEW_TIMEOUT);
    reg_write(ADDR_RESYNC_INTERVAL, 32'h0000_3456, 4'b0010);
    reg_check(ADDR_RESYNC_INTERVAL);
    reg_write(ADDR_RESYNC_INTERVAL + 16'd2, 32'h0000_0020);
    reg_check(ADDR_RESYNC_INTERVAL + 16'd1);
    reg_check(ADDR_ID + 16'd3);
    reg_write(ADDR_CLASS_VALID, 32'hFFFF_A5A5, 4'b0011);
    reg_check(ADDR_CLASS_VALID);
    reg_write(ADDR_CLASS_VALID, 32'h0);

    // Counter freeze, bit 0 alone and taken only with the byte 0 strobe
    reg_write(ADDR_COUNTER_FREEZE, 32'hFFFF_FFFF, 4'b1110);
    freeze_expect(0, "ones written without the byte 0 strobe");
    reg_write(ADDR_COUNTER_FREEZE, 32'hFFFF_FFFF);
    freeze_expect(1, "ones written");
    reg_write(ADDR_COUNTER_FREEZE, 32'h0, 4'b1110);
    freeze_expect(1, "zero written without the byte 0 strobe");
    reg_write(ADDR_COUNTER_FREEZE + 16'd3, 32'hFFFF_FFFE, 4'b0001);
    freeze_expect(0, "zero written to bit 0 at address 0x001B");
    reg_write(ADDR_COUNTER_FREEZE + 16'd1, 32'h0000_0001, 4'b0001);
    reg_check(ADDR_COUNTER_FREEZE + 16'd2);
    reg_write(ADDR_COUNTER_FREEZE, 32'h0, 4'b0001);
    freeze_expect(0, "register map left unfrozen");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], rng.next());
      reg_check(unmapped[i]);
    end

    // Entries past E
    for (int e = edits; e < MAX_EDITS; e++) begin
      reg_write(ADDR_EDIT + 16'(32 * 3 + 4 * e), 32'h0000_0123);
      reg_check(ADDR_EDIT + 16'(32 * 3 + 4 * e));
    end
    reg_write(ADDR_EDIT + 16'(32 * 5), 32'hFFFF_FFFF);
    reg_check(ADDR_EDIT + 16'(32 * 5));

    // Every entry of every class, with each bit written as 1 and as 0, then with alternate bytes strobed
    for (int pass = 0; pass < 4; pass++) begin
      bit [3:0] strobes = (pass < 2) ? 4'hF : (pass == 2) ? 4'b0101 : 4'b1010;
      for (int k = 0; k < CLASSES; k++) begin
        for (int e = 0; e < edits; e++) begin
          bit [31:0] pattern = {12'hABC, 4'(k), 4'(e), 4'(k + e), 8'h5A};
          reg_write(ADDR_EDIT + 16'(32 * k + 4 * e), (pass % 2 == 0) ? pattern : ~pattern, strobes);
        end
      end
      for (int k = 0; k < CLASSES; k++) begin
        for (int e = 0; e < edits; e++) begin
          reg_check(ADDR_EDIT + 16'(32 * k + 4 * e));
        end
      end
    end

    // Hold set, moved and released on contexts without cells
    reg_write(ADDR_HOLD, 32'h8000_01F9);
    reg_check(ADDR_HOLD);
    reg_write(ADDR_HOLD, 32'h8000_01FA);
    reg_check(ADDR_HOLD);
    reg_write(ADDR_HOLD, 32'h0000_01FA);
    reg_check(ADDR_HOLD);
    reg_write(ADDR_HOLD, 32'h0000_01FB);
    reg_check(ADDR_HOLD);

    // Write a state word and a lane under hold, then try both unheld and with another context held
    reg_write(ADDR_HOLD, 32'h8000_01F9);
    reg_write(ADDR_STATE + 16'(4 * 'h1F9), rng.next());
    for (int word = 0; word < 4; word++) begin
      reg_write(ADDR_TEMPLATE + 16'(64 * 'h1F9 + 16 + 4 * word), rng.next());
    end
    reg_write(ADDR_HOLD, 32'h0000_01F9);
    for (int attempt = 0; attempt < 2; attempt++) begin
      reg_write(ADDR_STATE + 16'(4 * 'h1F9), rng.next());
      for (int word = 0; word < 4; word++) begin
        reg_write(ADDR_TEMPLATE + 16'(64 * 'h1F9 + 16 + 4 * word), rng.next());
      end
      reg_check(ADDR_STATE + 16'(4 * 'h1F9));
      for (int word = 0; word < 4; word++) begin
        reg_check(ADDR_TEMPLATE + 16'(64 * 'h1F9 + 16 + 4 * word));
      end
      reg_write(ADDR_HOLD, 32'h8000_01FA);
    end
    reg_write(ADDR_HOLD, 32'h0000_01FA);
    reg_write(ADDR_SKEW_TIMEOUT, 16);
    reg_write(ADDR_RESYNC_INTERVAL, 64);
    note("register map checked");
  endtask

  // A write kind sets HOLD on the context first, since state writes and commits need it, and releases it
  // after. With a filler context, its cells fill the egress first and egress_ready is held low across the access.
  task automatic race_iteration(int kind, int offset, int c, int filler = -1);
    string names [7] = '{"hold and partial state write", "hold and full state write", "state read",
                         "template read against a refresh", "hold and lane commit",
                         "hold and partial state write against a refresh",
                         "hold and lane commit against a refresh"};
    bit writes = (kind != 2 && kind != 3);
    hdc_cell first;
    hdc_cell second;
    int lane = rng.below(4);
    int word = rng.below(4);
    int hold_cycles = rng.range(20, 70);
    bit [4:0] flags = 5'(rng.next());
    bit [3:0] format = 4'(rng.below(CLASSES));
    bit [6:0] header_length = 7'(rng.range(14, 64));
    bit [15:0] state_top = {flags, format, header_length};
    int plane;
    choose_context(c);
    plane = rng.below(4);
    send(plane, refresh_cell(c));
    wait_drain("race setup");
    first = (kind == 3 || kind == 5 || kind == 6) ? refresh_cell(c) : normal_cell(c);
    second = normal_cell(c);
    race_begin(c);
    if (filler >= 0) begin
      egress_hold_low = 1;
      for (int i = 0; i < 6; i++) begin
        send(2 + i % 2, normal_cell(filler, 112));
      end
    end
    fork
      begin
        wait_core(offset);
        send(0, first);
        send(1, second);
      end
      begin
        wait_core(12 + hold_cycles);
        egress_hold_low = 0;
      end
      begin
        wait_core(12);
        @(posedge clk_axi);
        if (writes) begin
          race_write(0, ADDR_HOLD, 32'h8000_0000 | c);
        end
        case (kind)
          0, 5: race_write(1, ADDR_STATE + 16'(4 * c), {state_top, 16'h0}, 4'b1100);
          1: race_write(1, ADDR_STATE + 16'(4 * c), {state_top, first.sequence_number() + 16'd2});
          2: race_read(0, ADDR_STATE + 16'(4 * c));
          3: race_read(0, ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * word));
          default: begin
            for (int index = 0; index < 4; index++) begin
              race_write(1, ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * index), rng.next());
            end
          end
        endcase
      end
    join
    race_end($sformatf("%s, cells %0d cycles after the access%s", names[kind], offset - 12,
                       (filler >= 0) ? $sformatf(", egress held until %0d cycles after it", hold_cycles) : ""));

    // Read back what the write left, and release the context
    if (writes) begin
      reg_check((kind == 4 || kind == 6) ? ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * word) : ADDR_STATE + 16'(4 * c));
      reg_write(ADDR_HOLD, c);
    end
  endtask

  // Accesses to the other bank or another context of the bank while a refresh and a cell run
  task automatic neighbour_iteration(int offset, int c, int other);
    int lane = rng.below(4);
    int plane;
    bit [31:0] values [5];
    foreach (values[i]) begin
      values[i] = rng.next();
    end
    choose_context(c);
    plane = rng.below(4);
    send(plane, refresh_cell(c));
    reg_write(ADDR_HOLD, 32'h8000_0000 | other);
    wait_drain("neighbour setup");
    fork
      begin
        wait_core(offset);
        send(0, refresh_cell(c));
        send(1, normal_cell(c));
      end
      begin
        wait_core(12);
        @(posedge clk_axi);
        reg_write(ADDR_STATE + 16'(4 * other), values[4]);
        reg_check(ADDR_STATE + 16'(4 * other));
        for (int word = 0; word < 4; word++) begin
          reg_write(ADDR_TEMPLATE + 16'(64 * other + 16 * lane + 4 * word), values[word]);
        end
        reg_check(ADDR_TEMPLATE + 16'(64 * other + 16 * lane));
      end
    join
    wait_drain("neighbour");
    reg_write(ADDR_HOLD, other);
  endtask

  // Change the entries of a class in use, guarded by its valid bit
  task automatic class_race(int c, int k);
    bit [31:0] entries [MAX_EDITS];
    foreach (entries[e]) begin
      entries[e] = random_entry(1, e);
    end
    fabric_class[c] = k;
    fabric_header_length[c] = rng.range(20, 64);
    send(0, refresh_cell(c));
    wait_drain("class race setup");
    race_begin(c);
    fork
      begin
        for (int i = 0; i < 14; i++) begin
          send(i % 4, normal_cell(c));
          wait_core(5);
        end
      end
      begin
        wait_core(20);
        @(posedge clk_axi);
        race_write(0, ADDR_CLASS_VALID, {16'd0, race_base.class_valid & ~(16'd1 << k)});
        for (int e = 0; e < edits; e++) begin
          race_write(1, ADDR_EDIT + 16'(32 * k + 4 * e), entries[e]);
        end
        race_write(1, ADDR_CLASS_VALID, {16'd0, race_base.class_valid | (16'd1 << k)});
      end
    join
    race_end($sformatf("entries of class %0d rewritten under its valid bit", k));
  endtask

  // Hold a context in traffic, install a template and state, and release it
  task automatic hold_install(int c, int other);
    bit [31:0] state_value;
    choose_context(c);
    send(0, refresh_cell(c));
    wait_drain("hold setup");
    race_begin(c);
    fork
      begin
        for (int i = 0; i < 10; i++) begin
          send(i % 4, normal_cell(c));
          wait_core(5);
        end
      end
      begin
        wait_core(12);
        @(posedge clk_axi);
        race_write(0, ADDR_HOLD, 32'h8000_0000 | c);
      end
    join
    race_end("hold set against cells");
    reg_check(ADDR_HOLD);

    // Held cells, refresh included, are dropped without a request
    send(1, refresh_cell(c));
    send(2, normal_cell(c));
    wait_drain("held cells");

    // Install while held
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 4; word++) begin
        reg_write(ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * word), rng.next());
      end
    end
    fabric_header_length[c] = rng.range(14, 64);
    fabric_class[c] = rng.below(CLASSES);
    fabric_sequence[c] = 16'(rng.next());
    state_value = {5'(rng.next()), 4'(fabric_class[c]), 7'(fabric_header_length[c]), fabric_sequence[c]};
    reg_write(ADDR_STATE + 16'(4 * c), state_value);
    reg_check(ADDR_STATE + 16'(4 * c));
    send(3, normal_cell(c));
    fabric_sequence[c]--;
    wait_drain("held during install");

    // Move the hold away, which leaves the context out of sync, then back, and release
    reg_write(ADDR_HOLD, 32'h8000_0000 | other);
    reg_check(ADDR_HOLD);
    send(0, normal_cell(c));
    fabric_sequence[c]--;
    wait_drain("hold moved away");
    reg_write(ADDR_HOLD, 32'h8000_0000 | c);
    reg_write(ADDR_HOLD, c);
    reg_check(ADDR_HOLD);
    for (int i = 0; i < 6; i++) begin
      send(i % 4, normal_cell(c));
    end
    wait_drain("installed template");
    note($sformatf("template installed on context %0d under hold", c));
  endtask

  task automatic run_axi();
    int traffic [$];
    int idle [$];
    bit written [CONTEXTS];
    int accesses = 0;
    watchdog_limit = 250000;
    axi_random_timing = 1;
    register_checks();
    arbitration_check();
    program_classes(1);

    // Traffic contexts use classes 0 to 7, the idle ones are free for AXI
    pick_contexts(traffic, 40);
    for (int i = 0; i < 24; i++) begin
      idle.push_back(traffic.pop_back());
    end
    foreach (traffic[i]) begin
      choose_context(traffic[i]);
      fabric_class[traffic[i]] = rng.below(8);
      send(i % 4, refresh_cell(traffic[i]));
    end
    wait_drain("refresh");

    // Accesses to idle contexts and free classes in mid-traffic
    for (int p = 0; p < 4; p++) begin
      plane_percent[p] = 70;
    end
    for (int i = 0; i < 900; i++) begin
      send(i % 4, normal_cell(traffic[rng.below(traffic.size())]));
    end
    while (traffic_busy() && accesses < 400) begin
      int c = idle[rng.below(idle.size())];
      int k = rng.range(8, 15);
      accesses++;
      case (rng.below(7))
        0: begin
          bit [3:0] strobes = written[c] ? 4'(rng.next()) : 4'hF;
          bit hold = rng.chance(75);
          if (hold) begin
            reg_write(ADDR_HOLD, 32'h8000_0000 | c);
          end
          reg_write(ADDR_STATE + 16'(4 * c), rng.next(), strobes);
          if (hold) begin
            reg_write(ADDR_HOLD, c);
            written[c] = 1;
          end
        end
        1: reg_check(ADDR_STATE + 16'(4 * c));
        2: begin
          int lane = rng.below(4);
          bit hold = rng.chance(75);
          if (hold) begin
            reg_write(ADDR_HOLD, 32'h8000_0000 | c);
          end
          for (int word = 0; word < 4; word++) begin
            reg_write(ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * word), rng.next());
          end
          if (hold) begin
            reg_write(ADDR_HOLD, c);
          end
        end
        3: reg_check(ADDR_TEMPLATE + 16'(64 * c + 4 * rng.below(16)));
        4: begin
          int e;
          reg_write(ADDR_CLASS_VALID, {16'd0, model.class_valid & ~(16'd1 << k)});
          e = rng.below(edits);
          reg_write(ADDR_EDIT + 16'(32 * k + 4 * e), random_entry(0, 0));
          reg_write(ADDR_CLASS_VALID, {16'd0, model.class_valid | (16'd1 << k)});
        end
        5: reg_check(rng.chance(50) ? ADDR_CLASS_VALID : ADDR_RESYNC_INTERVAL);
        default: begin
          reg_write(ADDR_HOLD, 32'h8000_0000 | c);
          reg_check(ADDR_HOLD);
          reg_write(ADDR_HOLD, c);
        end
      endcase
    end
    note($sformatf("%0d AXI accesses made in traffic", accesses));
    wait_drain("AXI in traffic");
    for (int p = 0; p < 4; p++) begin
      plane_percent[p] = 100;
    end
    egress_ready_percent = 100;
    check_counters("AXI in traffic");
    reg_write(ADDR_COUNTER + 16'(4 * CELLS_OUT), 32'h0, 4'b0001);
    reg_write(ADDR_COUNTER + 16'(4 * REFRESH_OK), 32'hFFFF_FFFF, 4'b0000);
    check_counters("counter clear");
    clear_against_increment(traffic[0]);

    // Each access against two cells of its context, over every slot offset
    for (int kind = 0; kind < 7; kind++) begin
      for (int offset = 0; offset < 20; offset++) begin
        race_iteration(kind, offset, (offset % 2) ? idle[0] : idle[1]);
      end
    end
    note("state, template and commit collisions done");
    for (int kind = 0; kind < 7; kind++) begin
      for (int offset = 0; offset < 20; offset += 5) begin
        race_iteration(kind, offset, (offset % 2) ? idle[0] : idle[1], traffic[kind % traffic.size()]);
      end
    end
    note("slot accesses and commits while the egress stalls done");
    for (int offset = 0; offset < 20; offset += 2) begin
      neighbour_iteration(offset, idle[2], offset % 4 == 0 ? idle[2] ^ 256 : idle[2] ^ 1);
    end
    note("other bank and other address done");
    class_race(idle[3], 15);
    class_race(idle[4], 14);
    hold_install(idle[5], idle[6]);
    check_counters("hold install");
    forward_after_commit(idle[7]);
    stall_after_read(idle[8], traffic[1]);
    begin
      int load [$];
      foreach (traffic[i]) begin
        if (traffic[i][8] == idle[9][8]) begin
          load.push_back(traffic[i]);
        end
      end
      for (int i = 10; load.size() < 4 && i < idle.size(); i++) begin
        if (idle[i][8] == idle[9][8]) begin
          load.push_back(idle[i]);
        end
      end
      commit_under_load(idle[9], load);
    end
    begin
      int other = idle[21];
      for (int i = 22; i < idle.size() && (other == (idle[20] ^ 256) || other == (idle[20] ^ 256 ^ 9'h0A5)); i++) begin
        other = idle[i];
      end
      hold_single_lane(idle[20], other);
    end
    check_counters("end");
  endtask

  // Log the resync requests over two scan passes, and count those of two contexts
  task automatic count_requests(int first, int second, output int first_count, output int second_count);
    int stale = 0;
    int window;
    for (int c = 0; c < CONTEXTS; c++) begin
      stale += model.request[c];
    end
    window = 2 * (CONTEXTS + (stale + 1) * (int'(model.resync_interval) + 8));
    resync_log_context.delete();
    resync_log_pass.delete();
    resync_logging = 1;
    wait_core(window);
    resync_logging = 0;
    first_count = 0;
    second_count = 0;
    foreach (resync_log_context[i]) begin
      first_count += (resync_log_context[i] == first);
      second_count += (resync_log_context[i] == second);
    end
    resync_log_context.delete();
    resync_log_pass.delete();
  endtask

  // HOLD writes through one byte lane whose data bits 8:0 name another context than the merged value, each
  // right after a state write of the merged context: release and set through byte 3, moves through bytes 1
  // and 0
  task automatic hold_single_lane(int c, int other);
    int errors_before = errors;
    int moved = c ^ 256;
    int next = moved ^ 9'h0A5;
    int contexts [$];
    int held_requests;
    int other_requests;
    bit [31:0] state_value;
    hdc_cell cells [$];
    contexts.push_back(c);
    contexts.push_back(other);
    contexts.push_back(moved);
    contexts.push_back(next);
    refresh_contexts(contexts);

    // Make c and other stale, each with its request bit set
    fabric_sequence[c] += 16'd3;
    fabric_sequence[other] += 16'd3;
    send(0, normal_cell(c));
    send(1, normal_cell(other));
    wait_drain("hold_single_lane gaps");

    // Hold c, whose requests go on, and write its state word
    reg_write(ADDR_HOLD, 32'h8000_0000 | c);
    count_requests(c, other, held_requests, other_requests);
    if (held_requests == 0) begin
      fail($sformatf("hold_single_lane: no resync request for held context %0d, whose request bit is set", c));
    end
    fabric_sequence[c] = 16'(rng.next());
    state_value = {5'(rng.next()), 4'(fabric_class[c]), 7'(fabric_header_length[c]), fabric_sequence[c]};
    reg_write(ADDR_STATE + 16'(4 * c), state_value);
    reg_check(ADDR_STATE + 16'(4 * c));

    // Release through byte 3, data bits 8:0 naming other
    reg_write(ADDR_HOLD, {1'b0, 7'h5A, 15'(rng.next()), 9'(other)}, 4'b1000);
    hold_expect(32'(c), "hold_single_lane release");
    note($sformatf("hold_single_lane: context %0d released through byte 3, data bits 8:0 %0d", c, other));
    count_requests(c, other, held_requests, other_requests);
    if (held_requests != 0) begin
      fail($sformatf("hold_single_lane: %0d resync requests for context %0d after its release", held_requests, c));
    end
    if (other_requests == 0) begin
      fail($sformatf("hold_single_lane: no resync request for context %0d after the release of %0d", other, c));
    end
    cells.push_back(normal_cell(other));
    cells.push_back(normal_cell(c));
    cells.push_back(normal_cell(c));
    fabric_sequence[other]--;
    send(2, cells[0]);
    send(3, cells[1]);
    send(0, cells[2]);
    wait_drain("hold_single_lane released");
    expect_outcome(cells[0], "dropped as DROP_STALE", "hold_single_lane release");
    expect_outcome(cells[1], "sent", "hold_single_lane release");
    expect_outcome(cells[2], "sent", "hold_single_lane release");
    reg_check(ADDR_STATE + 16'(4 * c));

    // Set through byte 3, data bits 8:0 naming other, after a cell of c is the last to write its state
    send(1, refresh_cell(other));
    wait_drain("hold_single_lane refresh");
    cells.push_back(normal_cell(c));
    send(2, cells[3]);
    wait_drain("hold_single_lane before set");
    reg_write(ADDR_HOLD, {1'b1, 7'h33, 15'(rng.next()), 9'(other)}, 4'b1000);
    hold_expect(32'h8000_0000 | c, "hold_single_lane set");
    note($sformatf("hold_single_lane: context %0d held through byte 3, data bits 8:0 %0d", c, other));
    cells.push_back(normal_cell(c));
    cells.push_back(refresh_cell(c));
    cells.push_back(normal_cell(other));
    fabric_sequence[c] -= 16'd2;
    send(3, cells[4]);
    send(0, cells[5]);
    send(1, cells[6]);
    wait_drain("hold_single_lane held");
    expect_outcome(cells[3], "sent", "hold_single_lane set");
    expect_outcome(cells[4], "dropped as DROP_HELD", "hold_single_lane set");
    expect_outcome(cells[5], "dropped as DROP_HELD", "hold_single_lane set");
    expect_outcome(cells[6], "sent", "hold_single_lane set");
    count_requests(c, other, held_requests, other_requests);
    if (held_requests != 0 || other_requests != 0) begin
      fail($sformatf("hold_single_lane: %0d and %0d resync requests for held %0d and in-sync %0d", held_requests,
                     other_requests, c, other));
    end

    // Move through byte 1 to c with bit 8 inverted, after a cell of that context
    cells.push_back(normal_cell(moved));
    send(2, cells[7]);
    wait_drain("hold_single_lane before byte 1 move");
    reg_write(ADDR_HOLD, {16'(rng.next()), 7'(rng.next()), 1'(moved >> 8), 8'(c ^ 8'h3C)}, 4'b0010);
    hold_expect(32'h8000_0000 | moved, "hold_single_lane byte 1 move");
    note($sformatf("hold_single_lane: hold moved from %0d to %0d through byte 1", c, moved));
    cells.push_back(normal_cell(moved));
    cells.push_back(normal_cell(c));
    fabric_sequence[moved]--;
    fabric_sequence[c]--;
    send(3, cells[8]);
    send(0, cells[9]);
    wait_drain("hold_single_lane moved");
    expect_outcome(cells[7], "sent", "hold_single_lane byte 1 move");
    expect_outcome(cells[8], "dropped as DROP_HELD", "hold_single_lane byte 1 move");
    expect_outcome(cells[9], "dropped as DROP_STALE", "hold_single_lane byte 1 move");

    // Move through byte 0 within the bank, after a cell of the new context
    cells.push_back(normal_cell(next));
    send(1, cells[10]);
    wait_drain("hold_single_lane before byte 0 move");
    reg_write(ADDR_HOLD, {23'(rng.next()), 1'(~(next >> 8)), 8'(next)}, 4'b0001);
    hold_expect(32'h8000_0000 | next, "hold_single_lane byte 0 move");
    note($sformatf("hold_single_lane: hold moved from %0d to %0d through byte 0", moved, next));
    cells.push_back(normal_cell(next));
    cells.push_back(normal_cell(moved));
    fabric_sequence[next]--;
    fabric_sequence[moved]--;
    send(2, cells[11]);
    send(3, cells[12]);
    wait_drain("hold_single_lane moved again");
    expect_outcome(cells[10], "sent", "hold_single_lane byte 0 move");
    expect_outcome(cells[11], "dropped as DROP_HELD", "hold_single_lane byte 0 move");
    expect_outcome(cells[12], "dropped as DROP_STALE", "hold_single_lane byte 0 move");

    // Release through byte 3 once more, then bring c and moved back with refreshes
    reg_write(ADDR_HOLD, {1'b0, 7'h00, 15'(rng.next()), 9'(moved)}, 4'b1000);
    hold_expect(32'(next), "hold_single_lane second release");
    note($sformatf("hold_single_lane: context %0d released through byte 3, data bits 8:0 %0d", next, moved));
    cells.push_back(normal_cell(next));
    send(0, cells[13]);
    wait_drain("hold_single_lane second release");
    expect_outcome(cells[13], "sent", "hold_single_lane second release");
    check_requests("hold_single_lane");
    contexts.delete();
    contexts.push_back(c);
    contexts.push_back(moved);
    refresh_contexts(contexts);
    directed_done("hold_single_lane", errors_before);
  endtask

  // Refresh, HOLD set, commit of lane 0, read of lane 0, release and a cell, one after the other
  task automatic forward_after_commit(int c);
    int errors_before = errors;
    longint first_before = egress_first_beats;
    longint start = edge_count;
    hdc_cell fresh;
    hdc_cell next_cell;
    choose_context(c);
    fresh = refresh_cell(c);
    send(0, fresh);
    while (egress_first_beats == first_before && edge_count - start < 300) begin
      wait_core(1);
    end
    reg_write(ADDR_HOLD, 32'h8000_0000 | c);
    for (int word = 0; word < 4; word++) begin
      reg_write(ADDR_TEMPLATE + 16'(64 * c + 4 * word), rng.next());
    end
    for (int word = 0; word < 4; word++) begin
      reg_check(ADDR_TEMPLATE + 16'(64 * c + 4 * word));
    end
    reg_write(ADDR_HOLD, c);
    next_cell = normal_cell(c);
    send(1, next_cell);
    wait_drain("forward_after_commit");
    expect_outcome(fresh, "sent", "forward_after_commit");
    expect_outcome(next_cell, "sent", "forward_after_commit");
    directed_done("forward_after_commit", errors_before);
  endtask

  // A cell, then a state read of its context among filler cells, with egress_ready low from each cycle in turn.
  // The stall start steps one core cycle at a time across the whole window in which the read and the next
  // cell of the context can take their slots, so one start falls in the cycle after each read cycle in either
  // slot phase. Holds of 5 and 6 cycles alternate, to vary the slot phase against clk_axi between rounds.
  task automatic stall_after_read(int c, int filler);
    int errors_before = errors;
    bit saved = axi_random_timing;
    axi_random_timing = 0;
    choose_context(c);
    send(0, refresh_cell(c));
    wait_drain("stall_after_read setup");
    for (int delay = 8; delay <= 12; delay += 2) begin
      for (int stall_start = 0; stall_start < 16; stall_start++) begin
        hdc_cell first;
        hdc_cell second;
        race_begin(c);
        for (int i = 0; i < 6; i++) begin
          send(1 + i % 3, normal_cell(filler, 112));
        end
        fork
          begin
            wait_core(12);
            first = normal_cell(c);
            send(0, first);
            for (int i = 0; i < 3; i++) begin
              send(1 + i, normal_cell(filler, 112));
            end
            second = normal_cell(c);
            send(0, second);
          end
          begin
            wait_core(12 + delay + stall_start);
            egress_hold_low = 1;
            wait_core(5 + (stall_start + delay / 2) % 2);
            egress_hold_low = 0;
          end
          begin
            wait_core(12 + delay);
            @(posedge clk_axi);
            race_read(0, ADDR_STATE + 16'(4 * c));
          end
        join
        race_end($sformatf("stall_after_read, read %0d cycles after the cells, egress_ready low %0d cycles after the read",
                           delay, stall_start));
      end
    end
    axi_random_timing = saved;
    note("stall_after_read: egress_ready fell in each of the 16 cycles after 48 state reads");
    directed_done("stall_after_read", errors_before);
  endtask

  // Lane commits while cells of the same bank fill every slot, with and without stalls, and under refresh cells
  task automatic commit_under_load(int h, int load [$]);
    int errors_before = errors;
    hdc_cell cells [$];
    string names [3] = '{"normal cells", "normal cells with egress_ready at 50 percent", "refresh cells"};
    refresh_contexts(load);
    reg_write(ADDR_HOLD, 32'h8000_0000 | h);
    fabric_header_length[h] = rng.range(14, 64);
    fabric_class[h] = rng.below(8);
    fabric_sequence[h] = 16'(rng.next());
    reg_write(ADDR_STATE + 16'(4 * h), {5'd0, 4'(fabric_class[h]), 7'(fabric_header_length[h]), fabric_sequence[h]});
    for (int round = 0; round < 3; round++) begin
      longint start;
      int queued;
      egress_ready_percent = (round == 1) ? 50 : 100;
      for (int i = 0; i < (round == 2 ? 120 : 240); i++) begin
        int c = load[i % load.size()];
        send(i % 4, round == 2 ? refresh_cell(c) : normal_cell(c));
      end
      wait_core(40);
      start = edge_count;
      for (int lane = 0; lane < 4; lane++) begin
        for (int word = 0; word < 4; word++) begin
          reg_write(ADDR_TEMPLATE + 16'(64 * h + 16 * lane + 4 * word), rng.next());
        end
        reg_check(ADDR_TEMPLATE + 16'(64 * h + 16 * lane + 4 * rng.below(4)));
      end
      queued = plane_queue[0].size() + plane_queue[1].size() + plane_queue[2].size() + plane_queue[3].size();
      note($sformatf("commit_under_load: four lanes committed under %s in cycles %0d to %0d, %0d cells still queued",
                     names[round], start, edge_count, queued));
      if (queued == 0 && round < 2) begin
        fail($sformatf("commit_under_load: the %s ran out before the last commit", names[round]));
      end
      wait_drain("commit_under_load");
    end
    egress_ready_percent = 100;
    reg_write(ADDR_HOLD, h);
    for (int i = 0; i < 4; i++) begin
      cells.push_back(normal_cell(h));
      send(i, cells[i]);
    end
    wait_drain("commit_under_load release");
    foreach (cells[i]) begin
      expect_outcome(cells[i], "sent", "commit_under_load");
    end
    directed_done("commit_under_load", errors_before);
  endtask

  // Clear CELLS_OUT while one held beat is accepted at each edge around the clear, from a count of two or more
  task automatic clear_against_increment(int c);
    int values [$];
    int rise = -1;
    bit saved = axi_random_timing;
    string text = "";
    axi_random_timing = 0;
    for (int offset = 0; offset < 28; offset++) begin
      bit [31:0] data;
      bit [1:0] response;
      bit done;
      longint start;
      send(0, normal_cell(c, 0));
      send(1, normal_cell(c, 0));
      wait_drain("counter preload");
      egress_hold_low = 1;
      send(2, normal_cell(c, 8));
      start = edge_count;
      while (egress_valid !== 1'b1 && edge_count - start < 200) begin
        wait_core(1);
      end
      wait_core(4);
      @(posedge clk_axi);
      drive_phase();
      egress_accept_edge = edge_count + 1 + offset;
      axi_write_raw(ADDR_COUNTER + 16'(4 * CELLS_OUT), 32'h0, 4'hF, response, done);
      while (edge_count <= egress_accept_edge) begin
        wait_core(1);
      end
      egress_hold_low = 0;
      egress_accept_edge = -1;
      wait_drain("counter clear");
      axi_read_raw(ADDR_COUNTER + 16'(4 * CELLS_OUT), data, response, done);
      if (!done || response != RESP_OKAY || data > 1) begin
        fail($sformatf("CELLS_OUT reads %0d after a clear with one cell accepted %0d edges after the write began",
                       data, offset + 1));
      end
      values.push_back(int'(data));
      text = {text, $sformatf("%0d", data)};
      model.counter[CELLS_OUT] = data;
    end
    foreach (values[i]) begin
      if (rise < 0 && values[i] == 1) begin
        rise = i;
      end
      if (rise >= 0 && values[i] != 1) begin
        rise = -2;
        break;
      end
    end
    if (rise <= 0) begin
      fail($sformatf("CELLS_OUT after a clear, by edge of the accepted beat, reads %s; expected zeros and then ones", text));
    end
    axi_random_timing = saved;
    note($sformatf("counter clear against an increment: %s", text));
  endtask

  // Equal timestamps

  function automatic hdc_cell cell_at(bit [15:0] time_value, hdc_cell fabric_cell);
    fabric_cell.set_beat0(fabric_cell.kind(), fabric_cell.context_index(), fabric_cell.sequence_number(), time_value,
                   fabric_cell.payload_length(), fabric_cell.delta());
    return fabric_cell;
  endfunction

  // Queue one cell of context c on each listed plane, in list order, with the given timestamps
  task automatic tie_round(int c, int count, int planes [4], bit [15:0] times [4], string what);
    for (int i = 0; i < count; i++) begin
      send(planes[i], cell_at(times[i], normal_cell(c)));
    end
    wait_drain(what, 4000);
  endtask

  task automatic run_ties();
    int c = 77;
    int shared [4] = '{5, 261, 6, 262};
    bit [15:0] base;
    watchdog_limit = 60000;
    program_classes(1);
    begin
      int contexts [$];
      contexts.push_back(c);
      foreach (shared[i]) begin
        contexts.push_back(shared[i]);
      end
      refresh_contexts(contexts);
    end
    base = next_timestamp + 16'd100;

    // Two pairs of equal heads, then other ties
    tie_round(c, 4, '{0, 1, 2, 3}, '{base, base, base + 16'd1, base + 16'd1},
              "planes 0 and 1 equal, 2 and 3 equal");
    note("two pairs of equal timestamps issued in plane order");
    tie_round(c, 4, '{0, 1, 2, 3}, '{base + 16'd2, base + 16'd2, base + 16'd2, base + 16'd2}, "four equal");
    tie_round(c, 4, '{1, 2, 3, 0}, '{base + 16'd3, base + 16'd3, base + 16'd3, base + 16'd4},
              "three equal, plane 0 later");
    tie_round(c, 2, '{2, 3, 0, 0}, '{base + 16'd5, base + 16'd5, 16'd0, 16'd0},
              "planes 2 and 3 equal, 0 and 1 idle");
    tie_round(c, 2, '{0, 3, 0, 0}, '{base + 16'd6, base + 16'd6, 16'd0, 16'd0}, "planes 0 and 3 equal");
    tie_round(c, 2, '{1, 0, 0, 0}, '{16'hFFFF, 16'h0000, 16'd0, 16'd0}, "wrapped timestamps");
    note("single rounds done");

    // Rounds of equal heads back to back on shared contexts
    base = next_timestamp + 16'd10;
    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < 4; p++) begin
        int context_index = shared[(round + p) % 4];
        send(p, cell_at(base + 16'(round), normal_cell(context_index)));
      end
    end
    wait_drain("rounds of equal timestamps", 8000);
    next_timestamp = base + 16'd30;

    // Equal heads arriving at different times
    for (int round = 0; round < 8; round++) begin
      hdc_cell early = cell_at(base + 16'd40 + 16'(round), normal_cell(c));
      hdc_cell late = cell_at(base + 16'd40 + 16'(round), normal_cell(c));
      send(0, early);
      plane_pause[1] = round;
      send(1, late);
      wait_drain("equal heads apart", 4000);
    end
    next_timestamp = base + 16'd60;
    check_counters("rounds");
    equal_timestamp_refresh(78);
    equal_timestamp_cells(79);
    check_counters("end");
  endtask

  // Refresh on plane 1 and the next cell on plane 0 with one timestamp, so the cell goes first and gaps
  task automatic equal_timestamp_refresh(int c);
    int errors_before = errors;
    bit [15:0] time_value;
    hdc_cell fresh;
    hdc_cell early;
    hdc_cell later [2];
    int one [$];
    one.push_back(c);
    refresh_contexts(one);
    send(0, normal_cell(c));
    wait_drain("equal_timestamp_refresh setup");
    time_value = next_timestamp;
    fresh = cell_at(time_value, refresh_cell(c));
    early = cell_at(time_value, normal_cell(c));
    next_timestamp = time_value + 16'd1;
    later[0] = normal_cell(c);
    later[1] = normal_cell(c);
    send(1, fresh);
    send(0, early);
    send(0, later[0]);
    send(0, later[1]);
    wait_drain("equal_timestamp_refresh");
    if (fresh.arrival_edge != early.arrival_edge) begin
      fail("equal_timestamp_refresh: the refresh and the cell did not complete in one cycle");
    end
    expect_outcome(early, "dropped as DROP_GAP", "equal_timestamp_refresh");
    expect_outcome(fresh, "sent", "equal_timestamp_refresh");
    expect_outcome(later[0], "dropped as DROP_GAP", "equal_timestamp_refresh");
    expect_outcome(later[1], "dropped as DROP_STALE", "equal_timestamp_refresh");
    check_requests("equal_timestamp_refresh");
    check_counters("equal_timestamp_refresh");

    // Restore the context
    send(1, refresh_cell(c));
    send(2, normal_cell(c));
    wait_drain("equal_timestamp_refresh restored");
    directed_done("equal_timestamp_refresh", errors_before);
  endtask

  // Cells n on plane 1 and n+1 on plane 0 with one timestamp, then requests on each pass until a refresh
  task automatic equal_timestamp_cells(int c);
    int errors_before = errors;
    int passes [$];
    longint start;
    bit [15:0] time_value;
    hdc_cell older;
    hdc_cell newer;
    hdc_cell after [4];
    int one [$];
    one.push_back(c);
    refresh_contexts(one);
    send(0, normal_cell(c));
    wait_drain("equal_timestamp_cells setup");
    time_value = next_timestamp;
    older = cell_at(time_value, normal_cell(c));
    newer = cell_at(time_value, normal_cell(c));
    next_timestamp = time_value + 16'd1;
    resync_log_context.delete();
    resync_log_pass.delete();
    resync_logging = 1;
    send(1, older);
    send(0, newer);
    wait_drain("equal_timestamp_cells");
    expect_outcome(newer, "dropped as DROP_GAP", "equal_timestamp_cells");
    expect_outcome(older, "dropped as DROP_STALE", "equal_timestamp_cells");

    // Follow three requests, one for each scan pass
    start = edge_count;
    while (passes.size() < 3 && edge_count - start < 8 * CONTEXTS) begin
      wait_core(8);
      while (resync_log_context.size() > 0) begin
        int logged = resync_log_context.pop_front();
        int pass = resync_log_pass.pop_front();
        if (logged == c) begin
          passes.push_back(pass);
        end
      end
    end
    resync_logging = 0;
    if (passes.size() < 3) begin
      fail($sformatf("equal_timestamp_cells: context %0d requested %0d times in %0d cycles", c, passes.size(),
                     8 * CONTEXTS));
    end
    for (int i = 1; i < passes.size(); i++) begin
      if (passes[i] != (passes[i - 1] + 1) % 128) begin
        fail($sformatf("equal_timestamp_cells: requests in passes %0d and %0d", passes[i - 1], passes[i]));
      end
    end

    // Refresh, then normal traffic
    send(2, refresh_cell(c));
    foreach (after[i]) begin
      after[i] = normal_cell(c);
      send(i % 4, after[i]);
    end
    wait_drain("equal_timestamp_cells refreshed");
    foreach (after[i]) begin
      expect_outcome(after[i], "sent", "equal_timestamp_cells");
    end
    note($sformatf("context %0d requested in passes %0d to %0d before its refresh", c,
                   passes.size() > 0 ? passes[0] : -1, passes.size() > 0 ? passes[passes.size() - 1] : -1));
    directed_done("equal_timestamp_cells", errors_before);
  endtask

  // Formats and lengths

  task automatic run_formats();
    int short_context = 30;
    int long_context = 286;
    int bad_context = 31;
    int lengths [9] = '{0, 1, 50, 63, 64, 65, 98, 111, 112};
    watchdog_limit = 80000;
    program_classes(0);
    next_timestamp = 16'hFFC0;

    // Refresh at both ends of the header range
    fabric_class[short_context] = 1;
    fabric_class[long_context] = 2;
    send(0, refresh_cell(short_context, 14, 1, 0));
    send(1, refresh_cell(long_context, 64, 2, 48));
    send(2, refresh_cell(short_context, 14, 1, 98));
    send(3, refresh_cell(long_context, 64, 2, 0));
    wait_drain("refresh lengths");
    note("refresh cells of 14 and 64 header bytes sent");

    // Normal cells of every size class
    foreach (lengths[i]) begin
      send(i % 4, normal_cell(short_context, lengths[i]));
      send((i + 1) % 4, normal_cell(long_context, lengths[i]));
    end
    wait_drain("payload lengths");
    note("payloads of 0 to 112 bytes sent with headers of 14 and 64 bytes");

    // Sequence wrap
    begin
      int errors_before = errors;
      hdc_cell wrapped [3];
      fabric_sequence[short_context] = 16'hFFFE;
      send(0, refresh_cell(short_context, 14, 1, 10));
      foreach (wrapped[i]) begin
        wrapped[i] = normal_cell(short_context);
        send(i + 1, wrapped[i]);
      end
      wait_drain("sequence wrap");
      foreach (wrapped[i]) begin
        expect_outcome(wrapped[i], "sent", "sequence_wrap");
      end
      directed_done("sequence_wrap", errors_before);
    end

    // Reserved kinds and length errors
    for (int p = 0; p < 4; p++) begin
      send(p, new_cell(2, short_context, fabric_sequence[short_context], 5, random_delta()));
      send(p, new_cell(3, long_context, fabric_sequence[long_context], 127, random_delta()));
      send(p, new_cell(KIND_NORMAL, short_context, fabric_sequence[short_context], 113 + p, random_delta()));
      send(p, new_cell(KIND_NORMAL, long_context, fabric_sequence[long_context], 127, random_delta()));
    end
    send(0, refresh_cell(bad_context, 13, 1, 0));
    send(1, refresh_cell(bad_context, 65, 1, 0));
    send(2, refresh_cell(bad_context, 0, 1, 0));
    send(3, refresh_cell(bad_context, 127, 1, 0));
    send(0, refresh_cell(bad_context, 64, 1, 49));
    send(1, refresh_cell(bad_context, 14, 1, 99));
    send(2, refresh_cell(bad_context, 14, 1, 127));
    send(3, normal_cell(short_context));
    wait_drain("bad kinds and lengths");
    note("reserved kinds and length errors sent");

    // Header lengths out of range in the state word
    reg_write(ADDR_HOLD, 32'h8000_0000 | bad_context);
    reg_write(ADDR_STATE + 16'(4 * bad_context), {9'd0, 7'd13, fabric_sequence[bad_context]});
    reg_write(ADDR_HOLD, bad_context);
    send(0, normal_cell(bad_context));
    fabric_sequence[bad_context]--;
    wait_drain("state length 13");
    reg_write(ADDR_HOLD, 32'h8000_0000 | bad_context);
    reg_write(ADDR_STATE + 16'(4 * bad_context), {9'd0, 7'd65, fabric_sequence[bad_context]});
    reg_write(ADDR_HOLD, bad_context);
    send(1, normal_cell(bad_context));
    fabric_sequence[bad_context]--;
    wait_drain("state length 65");

    // Framing errors on every plane
    for (int p = 0; p < 4; p++) begin
      for (int framing = 1; framing <= 8; framing++) begin
        hdc_cell fabric_cell = normal_cell(short_context);
        fabric_cell.framing = framing;
        fabric_sequence[short_context]--;
        send(p, fabric_cell);
        send(p, normal_cell(long_context));
      end
    end
    wait_drain("framing errors");
    note("framing errors sent on every plane");

    // A class whose valid bit is clear
    reg_write(ADDR_CLASS_VALID, 32'hFFFF & ~32'h2);
    send(0, normal_cell(short_context));
    send(1, normal_cell(short_context));
    wait_drain("class not valid");
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    send(2, normal_cell(short_context));
    wait_drain("class valid again");
    check_counters("formats");
    hold_partial_strobes(short_context, 32'h8000_01F9);
    edit_corners();
    checksum_known_answer();
    checksum_headers();
    counter_clear(short_context);
    check_counters("end");
  endtask

  // Move HOLD with a write of byte 0 alone, so the held context keeps bit 8 of the old one, and release it
  // with a write of byte 3 alone
  task automatic hold_partial_strobes(int base, bit [31:0] first_hold);
    int errors_before = errors;
    int target = int'(first_hold[8]) * 256 + base % 256;
    int other = target ^ 256;
    int pair [$];
    hdc_cell cells [$];
    pair.push_back(target);
    pair.push_back(other);
    refresh_contexts(pair);
    reg_write(ADDR_HOLD, first_hold);
    reg_write(ADDR_HOLD, 32'(base % 256), 4'b0001);
    hold_expect(32'h8000_0000 | target, "hold_partial_strobes move");
    cells.push_back(normal_cell(target));
    cells.push_back(normal_cell(other));
    fabric_sequence[target]--;
    send(0, cells[0]);
    send(1, cells[1]);
    wait_drain("hold_partial_strobes held");
    expect_outcome(cells[0], "dropped as DROP_HELD", "hold_partial_strobes");
    expect_outcome(cells[1], "sent", "hold_partial_strobes");
    reg_write(ADDR_HOLD, 32'h0000_0000, 4'b1000);
    hold_expect(target, "hold_partial_strobes release");
    cells.push_back(normal_cell(target));
    cells.push_back(normal_cell(other));
    send(2, cells[2]);
    send(3, cells[3]);
    wait_drain("hold_partial_strobes released");
    expect_outcome(cells[2], "sent", "hold_partial_strobes");
    expect_outcome(cells[3], "sent", "hold_partial_strobes");
    directed_done("hold_partial_strobes", errors_before);
  endtask

  // Edit classes built for one case each, run as a refresh with a chosen template and one normal cell
  // A case may name up to two checksummed regions of its header, each a byte mask and the offset of its
  // checksum field, which the egress header must verify without the model.
  bit [31:0] corner_entries [$][MAX_EDITS];
  bit [7:0] corner_template [$][64];
  bit [77:0] corner_delta [$];
  bit [63:0] corner_region [$][2];
  int corner_checksum_at [$][2];

  function automatic bit [31:0] edit_entry_value(int kind, int width, int offset, bit coverage, bit [7:0] adjust = 0);
    return {12'd0, adjust, coverage, 6'(offset), 2'(width - 1), 3'(kind)};
  endfunction

  function automatic void corner_add(bit [31:0] entries [MAX_EDITS], bit [7:0] template_value [64], bit [77:0] delta);
    bit [63:0] none [2] = '{64'd0, 64'd0};
    int nowhere [2] = '{-1, -1};
    corner_entries.push_back(entries);
    corner_template.push_back(template_value);
    corner_delta.push_back(delta);
    corner_region.push_back(none);
    corner_checksum_at.push_back(nowhere);
  endfunction

  // Name a checksummed region of the case added last
  function automatic void corner_verify(int index, bit [63:0] region, int checksum_at);
    int last = corner_region.size() - 1;
    corner_region[last][index] = region;
    corner_checksum_at[last][index] = checksum_at;
  endfunction

  // Sum the bytes of a region in the word alignment of its checksum field
  function automatic bit [15:0] region_sum(bit [7:0] header [64], bit [63:0] region, int checksum_at);
    bit [15:0] sum = 0;
    for (int b = 0; b < 64; b++) begin
      if (region[b]) begin
        sum = ones_add(sum, (b % 2 == checksum_at % 2) ? {header[b], 8'd0} : {8'd0, header[b]});
      end
    end
    return sum;
  endfunction

  // Find the captured egress cell that carries a normal cell's payload after a header of a given length
  function automatic bit captured_cell(hdc_cell fabric_cell, int header_length, output bit [7:0] bytes [$]);
    int length = fabric_cell.payload_length();
    foreach (egress_captured[n]) begin
      bit same = (egress_captured[n].size() == header_length + length);
      for (int i = 0; i < length && same; i++) begin
        same = (egress_captured[n][header_length + i] == fabric_cell.data[16 + i]);
      end
      if (same) begin
        bytes = egress_captured[n];
        return 1;
      end
    end
    return 0;
  endfunction

  // Check that each named region of a case's egress header verifies and was edited
  function automatic void corner_check(int index, hdc_cell fabric_cell, string what);
    bit [7:0] bytes [$];
    bit [7:0] header [64];
    if (corner_region[index][0] == 0 && corner_region[index][1] == 0) begin
      return;
    end
    if (!captured_cell(fabric_cell, 64, bytes)) begin
      fail($sformatf("%s: case %0d, no egress cell found for %s", what, index, fabric_cell.describe()));
      return;
    end
    for (int b = 0; b < 64; b++) begin
      header[b] = bytes[b];
    end
    for (int r = 0; r < 2; r++) begin
      bit [63:0] region = corner_region[index][r];
      int checksum_at = corner_checksum_at[index][r];
      bit [15:0] sum;
      bit changed = 0;
      if (region == 0) begin
        continue;
      end
      sum = region_sum(header, region, checksum_at);
      for (int b = 0; b < 64; b++) begin
        if (region[b] && header[b] != corner_template[index][b]) begin
          changed = 1;
        end
      end
      if (sum != 16'hFFFF) begin
        fail($sformatf("%s: case %0d, region with its checksum at %0d sums to 0x%04x, not 0xFFFF (egress %s, template %s)",
                       what, index, checksum_at, sum, bytes_text(bytes, 0, 64), template_text(corner_template[index])));
      end
      if (!changed) begin
        fail($sformatf("%s: case %0d, region with its checksum at %0d left as in the template", what, index,
                       checksum_at));
      end
    end
  endfunction

  // Run the queued cases in rounds of 16, one class and one context each
  task automatic corner_run(string what);
    int errors_before = errors;
    int count = corner_entries.size();
    for (int first = 0; first < count; first += CLASSES) begin
      hdc_cell cells [$];
      reg_write(ADDR_CLASS_VALID, 32'h0);
      for (int k = 0; k < CLASSES && first + k < count; k++) begin
        for (int e = 0; e < edits; e++) begin
          reg_write(ADDR_EDIT + 16'(32 * k + 4 * e), corner_entries[first + k][e]);
        end
      end
      reg_write(ADDR_CLASS_VALID, 32'hFFFF);
      egress_captured.delete();
      egress_capture = 1;
      for (int k = 0; k < CLASSES && first + k < count; k++) begin
        int c = 320 + k;
        hdc_cell fresh;
        fabric_header_length[c] = 64;
        fabric_class[c] = k;
        fresh = refresh_cell(c, 64, k, rng.below(49));
        for (int b = 0; b < 64; b++) begin
          fresh.data[16 + b] = corner_template[first + k][b];
        end
        send(k % 4, fresh);
        cells.push_back(new_cell(KIND_NORMAL, c, fabric_sequence[c]++, rng.below(113), corner_delta[first + k]));
        send(k % 4, cells[k]);
      end
      wait_drain(what);
      egress_capture = 0;
      foreach (cells[i]) begin
        expect_outcome(cells[i], "sent", what);
        corner_check(first + i, cells[i], what);
      end
    end
    note($sformatf("%s: %0d cases", what, count));
    corner_entries.delete();
    corner_template.delete();
    corner_delta.delete();
    corner_region.delete();
    corner_checksum_at.delete();
    egress_captured.delete();
    directed_done(what, errors_before);
  endtask

  function automatic void random_template(ref bit [7:0] template_value [64]);
    for (int b = 0; b < 64; b++) begin
      template_value[b] = 8'(rng.range(1, 254));
    end
  endfunction

  function automatic string template_text(bit [7:0] template_value [64]);
    string text = "";
    for (int b = 0; b < 64; b++) begin
      text = {text, $sformatf("%02x", template_value[b])};
    end
    return text;
  endfunction

  // Place a 20-byte IPv4 header at a template offset, with its checksum at offset 10 made to verify
  function automatic void ipv4_header(ref bit [7:0] template_value [64], input int start);
    bit [63:0] region = ((64'd1 << 20) - 64'd1) << start;
    bit [15:0] checksum;
    template_value[start] = 8'h45;
    template_value[start + 10] = 8'h00;
    template_value[start + 11] = 8'h00;
    checksum = ~region_sum(template_value, region, start + 10);
    template_value[start + 10] = checksum[15:8];
    template_value[start + 11] = checksum[7:0];
  endfunction

  // Headers at odd template offsets, with even ones as a control, whose egress checksums must verify
  task automatic checksum_headers();
    int starts [7] = '{1, 15, 33, 43, 0, 20, 44};
    foreach (starts[n]) begin
      int h = starts[n];
      bit [63:0] header_region = ((64'd1 << 20) - 64'd1) << h;
      int spare = (h >= 26) ? 0 : 56;
      int replace_at [5] = '{h + 1, h + 12, h + 13, h + 16, h + 6};
      int replace_width [5] = '{1, 4, 3, 4, 2};

      // Increment, length and replace edits under one checksum, rotated over the edit indices
      for (int rotation = 0; rotation < 4; rotation++) begin
        bit [31:0] plan [MAX_EDITS];
        bit [31:0] entries [MAX_EDITS];
        bit [7:0] template_value [64];
        int choice = (n + rotation) % 5;
        random_template(template_value);
        ipv4_header(template_value, h);
        plan[0] = edit_entry_value(EDIT_INCREMENT, 2, h + 4, 1);
        plan[1] = edit_entry_value(EDIT_LENGTH, 2, h + 2, 1, 8'(-h));
        plan[2] = edit_entry_value(EDIT_REPLACE, replace_width[choice], replace_at[choice], 1);
        plan[3] = edit_entry_value(EDIT_CHECKSUM, 2, h + 10, rotation % 2 == 1);
        plan[4] = edit_entry_value(EDIT_INCREMENT, 1, h + 8, 1);
        plan[5] = edit_entry_value(EDIT_REPLACE, 4, spare, 0);
        plan[6] = edit_entry_value(EDIT_INCREMENT, 1, spare + 5, 0);
        plan[7] = edit_entry_value(5 + rotation % 3, 2, h + 14, 1);
        foreach (entries[e]) begin
          entries[e] = 0;
        end
        for (int e = 0; e < edits; e++) begin
          entries[(e + rotation) % edits] = plan[e];
        end
        corner_add(entries, template_value, random_delta());
        corner_verify(0, header_region, h + 10);
      end

      // Two checksums of opposite alignment over the same covered fields, one of them outside the header
      for (int order = 0; order < 2; order++) begin
        bit [31:0] plan [MAX_EDITS];
        bit [31:0] entries [MAX_EDITS];
        bit [7:0] template_value [64];
        int second_at = (h >= 22) ? h - 3 : h + 21;
        int covered_last = (edits >= 6) ? h + 8 : (edits == 5) ? h + 6 : h + 4;
        bit [63:0] second_region = (((64'd1 << (covered_last - h)) - 64'd1) << (h + 1)) | (64'd3 << second_at);
        bit [15:0] checksum;
        random_template(template_value);
        ipv4_header(template_value, h);
        template_value[second_at] = 8'h00;
        template_value[second_at + 1] = 8'h00;
        checksum = ~region_sum(template_value, second_region, second_at);
        template_value[second_at] = checksum[15:8];
        template_value[second_at + 1] = checksum[7:0];
        plan[0] = edit_entry_value(EDIT_REPLACE, 1, h + 1, 1);
        plan[1] = edit_entry_value(EDIT_LENGTH, 2, h + 2, 1, 8'(-h));
        plan[2] = edit_entry_value(EDIT_CHECKSUM, 2, order == 0 ? h + 10 : second_at, order == 1);
        plan[3] = edit_entry_value(EDIT_CHECKSUM, 2, order == 0 ? second_at : h + 10, 0);
        plan[4] = edit_entry_value(EDIT_INCREMENT, 2, h + 4, 1);
        plan[5] = edit_entry_value(EDIT_INCREMENT, 1, h + 8, 1);
        plan[6] = edit_entry_value(EDIT_REPLACE, 4, spare, 0);
        plan[7] = edit_entry_value(6, 2, h + 6, 1);
        foreach (entries[e]) begin
          entries[e] = 0;
        end
        for (int e = 0; e < edits; e++) begin
          entries[(e + 2 * order) % edits] = plan[e];
        end
        corner_add(entries, template_value, random_delta());
        corner_verify(0, header_region, h + 10);
        corner_verify(1, second_region, second_at);
      end
    end
    corner_run("checksum_headers");
  endtask

  // Typed-in answer: the IPv4 header of the RFC 1071 example at template offset 15, its identification
  // replaced, so the checksum field sits at the odd offset 25
  task automatic checksum_known_answer();
    int errors_before = errors;
    int c = 77;
    bit [7:0] header [20] = '{8'h45, 8'h00, 8'h00, 8'h3C, 8'h1C, 8'h46, 8'h40, 8'h00, 8'h40, 8'h06,
                              8'hB1, 8'hE6, 8'hAC, 8'h10, 8'h0A, 8'h63, 8'hAC, 8'h10, 8'h0A, 8'h0C};
    bit [7:0] answer [40];
    bit [7:0] sent_header [64];
    bit [7:0] bytes [$];
    bit [77:0] delta = 0;
    hdc_cell fresh;
    hdc_cell next_cell;

    // Program class 1 alone
    reg_write(ADDR_CLASS_VALID, 32'h0);
    reg_write(ADDR_EDIT + 16'(32 * 1 + 4 * 0), 32'h0000_0A6B);
    reg_write(ADDR_EDIT + 16'(32 * 1 + 4 * 1), 32'h0000_0324);
    for (int e = 2; e < MAX_EDITS; e++) begin
      reg_write(ADDR_EDIT + 16'(32 * 1 + 4 * e), 32'h0000_0000);
    end
    reg_write(ADDR_CLASS_VALID, 32'h0000_0002);

    // Refresh with the header at template bytes 15 to 34, then the cell that edits it
    delta[6:0] = 7'd40;
    delta[10:7] = 4'd1;
    fresh = new_cell(KIND_REFRESH, c, 16'd500, 8, delta);
    for (int b = 0; b < 64; b++) begin
      fresh.data[16 + b] = 8'(8'hC0 + b);
    end
    foreach (header[i]) begin
      fresh.data[16 + 15 + i] = header[i];
    end
    delta = 0;
    delta[15:0] = 16'h1C47;
    next_cell = new_cell(KIND_NORMAL, c, 16'd501, 20, delta);
    fabric_sequence[c] = 16'd502;
    fabric_header_length[c] = 40;
    fabric_class[c] = 1;
    egress_captured.delete();
    egress_capture = 1;
    send(0, fresh);
    send(0, next_cell);
    wait_drain("checksum_known_answer");
    egress_capture = 0;
    expect_outcome(fresh, "sent", "checksum_known_answer");
    expect_outcome(next_cell, "sent", "checksum_known_answer");

    // Compare the egress header with the answer, byte by byte
    if (!captured_cell(next_cell, 40, bytes)) begin
      fail("checksum_known_answer: no egress cell of 60 bytes carries the normal cell's payload");
    end else begin
      for (int b = 0; b < 40; b++) begin
        answer[b] = (b >= 15 && b < 35) ? header[b - 15] : 8'(8'hC0 + b);
      end
      answer[19] = 8'h1C;
      answer[20] = 8'h47;
      answer[25] = 8'hB1;
      answer[26] = 8'hE5;
      for (int b = 0; b < 40; b++) begin
        if (bytes[b] != answer[b]) begin
          fail($sformatf("checksum_known_answer: egress byte %0d is 0x%02x, expected 0x%02x", b, bytes[b], answer[b]));
        end
        sent_header[b] = bytes[b];
      end
      if (region_sum(sent_header, ((64'd1 << 20) - 64'd1) << 15, 25) != 16'hFFFF) begin
        fail("checksum_known_answer: the egress header does not verify");
      end
      note($sformatf("checksum_known_answer: egress bytes 19 to 26 are %s", bytes_text(bytes, 19, 8)));
    end
    egress_captured.delete();
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    directed_done("checksum_known_answer", errors_before);
  endtask

  task automatic edit_corners();
    bit [15:0] zero_sets [8][3] = '{'{16'hFFFF, 16'h0000, 16'h0000}, '{16'hFFFF, 16'hFFFF, 16'h0000},
                                    '{16'h0000, 16'hFFFF, 16'h0000}, '{16'h0000, 16'h0000, 16'h0000},
                                    '{16'hFFFF, 16'h1234, 16'h1234}, '{16'hFFFF, 16'hFFFF, 16'hFFFF},
                                    '{16'hFFFF, 16'h0000, 16'hFFFF}, '{16'h1234, 16'hEDCB, 16'h0000}};

    // Covered increments that end at byte 62, 63, 64 or 65, at every edit index, with a checksum
    for (int index = 0; index < edits; index++) begin
      for (int width = 1; width <= 4; width++) begin
        for (int last = 62; last <= 65; last++) begin
          bit [31:0] entries [MAX_EDITS];
          bit [7:0] template_value [64];
          bit [77:0] delta = random_delta();
          int offset = last - width + 1;
          if (offset > 63) begin
            continue;
          end
          random_template(template_value);
          if ((width + last) % 3 == 0) begin
            for (int b = offset; b < 64; b++) begin
              template_value[b] = 8'hFF;
            end
          end
          foreach (entries[e]) begin
            entries[e] = edit_entry_value(0, 1, 4 * e, 1);
          end
          entries[index] = edit_entry_value(EDIT_INCREMENT, width, offset, 1);
          entries[(index + 1) % edits] = edit_entry_value(EDIT_CHECKSUM, 2, 2 * ((index + width) % 8), 0);
          delta[7:0] = 8'(rng.range(1, 255));
          corner_add(entries, template_value, delta);
        end
      end
    end
    corner_run("edit_field_end");

    // Checksums whose result is 0x0000 or 0xFFFF, from covered fields that sum to zero or to negative zero
    for (int index = 0; index < edits; index++) begin
      foreach (zero_sets[z]) begin
        for (int shape = 0; shape < 2; shape++) begin
          bit [31:0] entries [MAX_EDITS];
          bit [7:0] template_value [64];
          bit [77:0] delta = 0;
          int field = 10 + shape;
          int checksum_at = 2 * (13 + index);
          int width = shape == 0 ? 2 : 4;
          random_template(template_value);
          template_value[checksum_at] = zero_sets[z][0][15:8];
          template_value[checksum_at + 1] = zero_sets[z][0][7:0];
          if (shape == 0) begin
            template_value[field] = zero_sets[z][1][15:8];
            template_value[field + 1] = zero_sets[z][1][7:0];
            delta[15:0] = zero_sets[z][2];
          end else begin
            // Split the old sum over two words at an odd offset, with the same ones' complement total
            bit [15:0] part = 16'(rng.next());
            bit [16:0] rest = {1'b0, zero_sets[z][1]} + {1'b0, ~part};
            bit [15:0] second = rest[15:0] + 16'(rest[16]);
            if (zero_sets[z][1] == 16'h0000) begin
              part = 0;
              second = 0;
            end
            template_value[field] = part[15:8];
            template_value[field + 1] = part[7:0];
            template_value[field + 2] = second[15:8];
            template_value[field + 3] = second[7:0];
            delta[31:16] = 0;
            delta[15:0] = zero_sets[z][2];
          end
          foreach (entries[e]) begin
            entries[e] = edit_entry_value(0, 1, 4 * e, 1);
          end
          entries[index] = edit_entry_value(EDIT_REPLACE, width, field, 1);
          entries[(index + 1) % edits] = edit_entry_value(EDIT_CHECKSUM, 2, checksum_at, 1);
          corner_add(entries, template_value, delta);
        end
      end
    end
    corner_run("checksum_zero");
  endtask

  // Make every counter non-zero, then clear each in turn and read all of them back
  task automatic counter_clear(int c);
    int errors_before = errors;
    hdc_cell held;
    int one [$];
    one.push_back(c);
    reg_write(ADDR_HOLD, 32'h8000_0000 | 31);
    held = normal_cell(31);
    fabric_sequence[31]--;
    send(0, held);
    wait_drain("counter_clear held");
    expect_outcome(held, "dropped as DROP_HELD", "counter_clear");
    reg_write(ADDR_HOLD, 31);
    fabric_sequence[c] += 16'd2;
    send(1, normal_cell(c));
    send(2, normal_cell(c));
    wait_drain("counter_clear events");
    check_requests("counter_clear");
    wait_drain("counter_clear refresh");
    for (int i = 0; i < COUNTERS; i++) begin
      if (model.counter[i] == 0) begin
        fail($sformatf("counter_clear: counter %s is still 0 before the clears", counter_name(i)));
      end
    end
    check_counters("counter_clear before");
    reg_write(ADDR_COUNTER, 32'hFFFF_FFFF, 4'b0000);
    for (int i = COUNTERS - 1; i >= 0; i--) begin
      reg_write(ADDR_COUNTER + 16'(4 * i), rng.next(), 4'(1 << (i % 4)));
      check_counters($sformatf("counter_clear %s", counter_name(i)));
    end
    directed_done("counter_clear", errors_before);
  endtask

  // Resets

  // Restore what a core reset clears and bring contexts back with refreshes
  task automatic recover_after_core_reset(int contexts [$]);
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    wait_drain("cells cut by the reset");
    for (int p = 0; p < 4; p++) begin
      send(p, new_cell(2, contexts[0], 0, 0, random_delta()));
    end
    refresh_contexts(contexts, 0);
    for (int i = 0; i < 8; i++) begin
      send(i % 4, normal_cell(contexts[i % contexts.size()]));
    end
    wait_drain("recovery after reset");
  endtask

  // Assert rst_core_n so that its first low sample falls on one beat of a cell on plane p
  task automatic core_reset_in_beat(int p, int beat, int contexts [$]);
    hdc_cell previous;
    longint target;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 3; i++) begin
        send(q, normal_cell(contexts[(2 * q + i) % contexts.size()]));
      end
    end
    previous = plane_queue[p][0];
    while (plane_beat0_serial[p] != previous.serial || plane_beats_accepted[p] == 0) begin
      wait_core(1);
    end
    target = plane_beat0_edge[p] + 7 + beat;
    while (edge_count < target) begin
      wait_core(1);
    end
    core_reset_pulse();
    recover_after_core_reset(contexts);
  endtask

  // Cut a two-beat cell between its beats
  task automatic egress_cut(int c, int other);
    int discards = egress_discards;
    longint start = edge_count;
    fabric_header_length[c] = 64;
    send(0, refresh_cell(c, 64, fabric_class[c], 0));
    wait_drain("cut setup");
    egress_stall_second_beat = 1;
    send(1, normal_cell(c, 112));
    while (!(egress_open && egress_beats == 1) && edge_count - start < 400) begin
      wait_core(1);
    end
    if (!(egress_open && egress_beats == 1)) begin
      fail("two-beat cell never sent its first beat");
    end
    wait_core(3);
    core_reset_pulse();
    egress_stall_second_beat = 0;
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    for (int p = 0; p < 4; p++) begin
      send(p, new_cell(2, c, 0, 0, random_delta()));
    end
    send(2, refresh_cell(other, 20, fabric_class[other], 0));
    wait_drain("cell after the cut");
    if (egress_discards != discards + 1) begin
      fail($sformatf("receiver discarded %0d open cells after the cut, expected 1", egress_discards - discards));
    end
    note("two-beat cell cut by rst_core_n between its beats, next cell opened with egress_first");
  endtask

  // Start an access in the first cycle after a core reset ends
  task automatic access_after_core_reset(int c, int contexts [$]);
    bit [31:0] value = rng.next();
    for (int p = 0; p < 4; p++) begin
      send(p, normal_cell(contexts[p]));
    end
    wait_core(3);
    @(posedge clk_axi);
    drive_phase();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    drive_phase();
    rst_core_n = 1'b1;
    reg_check(ADDR_ID);
    @(posedge clk_axi);
    drive_phase();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    drive_phase();
    rst_core_n = 1'b1;
    reg_write(ADDR_HOLD, 32'h8000_0000 | c);
    reg_write(ADDR_STATE + 16'(4 * c), value);
    reg_check(ADDR_STATE + 16'(4 * c));
    reg_write(ADDR_HOLD, c);
    note("AXI accesses started in the first cycle after rst_core_n");
    recover_after_core_reset(contexts);
  endtask

  task automatic run_core_resets();
    int contexts [$];
    watchdog_limit = 200000;
    program_classes(1);
    for (int i = 0; i < 4; i++) begin
      contexts.push_back(40 + i);
      contexts.push_back(296 + i);
    end
    refresh_contexts(contexts);
    for (int p = 0; p < 4; p++) begin
      for (int beat = 0; beat < 8; beat++) begin
        core_reset_in_beat(p, beat, contexts);
      end
      note($sformatf("rst_core_n in every beat of a cell on plane %0d", p));
      check_counters($sformatf("after resets on plane %0d", p));
    end
    egress_cut(contexts[0], contexts[1]);
    egress_reset_after_first(contexts);
    access_after_core_reset(contexts[2] ^ 1, contexts);
    check_counters("accesses after core resets");
    write_after_core_reset(contexts[4]);
    release_without_hold(0);
    class_valid_after_core_reset(contexts);
    check_counters("end");
  endtask

  // Send a cell to discard on every plane after a core reset
  function automatic void absorb_discards(int c);
    for (int p = 0; p < 4; p++) begin
      send(p, new_cell(2, c, 0, 0, random_delta()));
    end
  endfunction

  // HOLD cleared by a core reset in the middle of an install, then a refresh and the late writes of the install
  task automatic write_after_core_reset(int c);
    int errors_before = errors;
    int lane = 0;
    bit [31:0] late_state;
    hdc_cell fresh;
    hdc_cell cells [3];
    choose_context(c);
    send(0, refresh_cell(c));
    wait_drain("write_after_core_reset setup");
    reg_write(ADDR_HOLD, 32'h8000_0000 | c);
    reg_write(ADDR_STATE + 16'(4 * c), {5'd0, 4'(fabric_class[c]), 7'(fabric_header_length[c]),
                                        fabric_sequence[c] + 16'h0100});
    core_reset_pulse();
    hold_expect(32'h0, "write_after_core_reset");
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);

    // Refresh brings the context back into sync
    absorb_discards(c ^ 1);
    fresh = refresh_cell(c);
    send(1, fresh);
    wait_drain("write_after_core_reset refresh");
    expect_outcome(fresh, "sent", "write_after_core_reset");

    // The late state write and lane commit change nothing
    late_state = {5'h1F, 4'(fabric_class[c] + 1), 7'(14 + (fabric_header_length[c] - 13) % 51),
                  fabric_sequence[c] + 16'h1234};
    write_expect(ADDR_STATE + 16'(4 * c), late_state, RESP_SLVERR, "write_after_core_reset state");
    for (int word = 0; word < 4; word++) begin
      write_expect(ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * word), ~rng.next(),
                   word == 3 ? RESP_SLVERR : RESP_OKAY, "write_after_core_reset commit");
    end
    reg_check(ADDR_STATE + 16'(4 * c));
    for (int word = 0; word < 4; word++) begin
      reg_check(ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * word));
    end

    // Normal cells carry the refresh's template and sequence
    foreach (cells[i]) begin
      cells[i] = normal_cell(c);
      send(i, cells[i]);
    end
    wait_drain("write_after_core_reset cells");
    foreach (cells[i]) begin
      expect_outcome(cells[i], "sent", "write_after_core_reset");
    end
    check_counters("write_after_core_reset");
    directed_done("write_after_core_reset", errors_before);
  endtask

  // A release after a core reset has cleared HOLD
  task automatic release_without_hold(int c);
    int errors_before = errors;
    hdc_cell stale;
    choose_context(c);
    send(0, refresh_cell(c));
    wait_drain("release_without_hold setup");
    reg_write(ADDR_HOLD, 32'h8000_0000 | c);
    core_reset_pulse();
    write_expect(ADDR_HOLD, c, RESP_OKAY, "release_without_hold");
    hold_expect(32'h0, "release_without_hold");
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    absorb_discards(c ^ 1);
    stale = normal_cell(c);
    send(2, stale);
    wait_drain("release_without_hold cell");
    expect_outcome(stale, "dropped as DROP_STALE", "release_without_hold");
    if (!model.request[c]) begin
      fail($sformatf("release_without_hold: context %0d has no request", c));
    end
    check_requests("release_without_hold");
    check_counters("release_without_hold");
    send(3, refresh_cell(c));
    send(0, normal_cell(c));
    wait_drain("release_without_hold restored");
    directed_done("release_without_hold", errors_before);
  endtask

  // Traffic through a core reset with no access outstanding, then CLASS_VALID set again
  task automatic class_valid_after_core_reset(int contexts [$]);
    int errors_before = errors;
    hdc_cell held_back [$];
    hdc_cell restored [$];
    for (int i = 0; i < 48; i++) begin
      send(i % 4, normal_cell(contexts[i % contexts.size()]));
    end
    wait_core(60);
    core_reset_pulse();
    wait_drain("class_valid_after_core_reset traffic");
    reg_check(ADDR_CLASS_VALID);
    hold_expect(32'h0, "class_valid_after_core_reset");
    if (model.class_valid != 0) begin
      fail("class_valid_after_core_reset: the model keeps CLASS_VALID through the reset");
    end

    // Cells of contexts back in sync are dropped while their class is not valid
    absorb_discards(contexts[0]);
    refresh_contexts(contexts, 0);
    for (int i = 0; i < 8; i++) begin
      held_back.push_back(normal_cell(contexts[i % contexts.size()]));
      send(i % 4, held_back[i]);
    end
    wait_drain("class_valid_after_core_reset dropped");
    foreach (held_back[i]) begin
      expect_outcome(held_back[i], "dropped as DROP_CLASS", "class_valid_after_core_reset");
    end
    check_counters("class_valid_after_core_reset");

    // Set the classes again, and cells are sent with their edits
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    for (int i = 0; i < 8; i++) begin
      restored.push_back(normal_cell(contexts[i % contexts.size()]));
      send(i % 4, restored[i]);
    end
    wait_drain("class_valid_after_core_reset restored");
    foreach (restored[i]) begin
      expect_outcome(restored[i], "sent", "class_valid_after_core_reset");
    end
    directed_done("class_valid_after_core_reset", errors_before);
  endtask

  // Reset while the second beat is offered and may still be taken
  task automatic egress_reset_after_first(int contexts [$]);
    int c = contexts[3];
    longint start = edge_count;
    send(0, refresh_cell(c, 64, fabric_class[c], 0));
    wait_drain("second beat setup");
    send(1, normal_cell(c, 100));
    while (!(egress_open && egress_beats == 1) && edge_count - start < 400) begin
      wait_core(1);
    end
    core_reset_pulse(CORE_RESET_CYCLES);
    recover_after_core_reset(contexts);
  endtask

  // AXI accesses cut by a reset

  // Make one access of the given kind, where kinds 0, 1 and 4 write and the others read
  task automatic target_access(int kind, int c, int lane, bit [31:0] value, output bit [1:0] response,
                               output bit done);
    bit [31:0] data;
    case (kind)
      0: axi_write_raw(ADDR_STATE + 16'(4 * c), value, 4'hF, response, done);
      1: axi_write_raw(ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 12), value, 4'hF, response, done);
      2: axi_read_raw(ADDR_STATE + 16'(4 * c), data, response, done);
      4: axi_write_raw(ADDR_HOLD, 32'h8000_0000 | c, 4'hF, response, done);
      default: axi_read_raw(ADDR_TEMPLATE + 16'(64 * c + 16 * lane), data, response, done);
    endcase
  endtask

  // Read back the target of a cut access and take the old or the new value into the model
  task automatic adopt_target(int kind, int c, int lane, bit [31:0] old_state, bit [7:0] old_lane [16],
                              bit [7:0] new_lane [16], bit must_be_new, string what);
    bit [31:0] data;
    bit [1:0] response;
    bit done;
    if (kind == 0) begin
      axi_read_raw(ADDR_STATE + 16'(4 * c), data, response, done);
      if (!done || response != RESP_OKAY) begin
        fail($sformatf("%s: state read back failed", what));
      end else if (data != model.state[c] && (must_be_new || data != old_state)) begin
        fail($sformatf("%s: state reads 0x%08x, expected 0x%08x%s", what, data, model.state[c],
                       must_be_new ? "" : $sformatf(" or 0x%08x", old_state)));
      end
      model.state[c] = data;
    end else if (kind == 1) begin
      bit [7:0] seen [16];
      for (int word = 0; word < 4; word++) begin
        axi_read_raw(ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * word), data, response, done);
        for (int b = 0; b < 4; b++) begin
          seen[4 * word + b] = data[8 * b +: 8];
        end
      end
      if (seen != new_lane && (must_be_new || seen != old_lane)) begin
        fail($sformatf("%s: lane %0d of context %0d is neither the old nor the new lane", what, lane, c));
      end
      for (int b = 0; b < 16; b++) begin
        model.template_bytes[c][16 * lane + b] = seen[b];
      end
    end else if (kind == 4) begin
      bit [31:0] wanted = 32'h8000_0000 | c;
      bit [31:0] previous = 32'h8000_0000 | (c ^ 1);
      axi_read_raw(ADDR_HOLD, data, response, done);
      if (!done || response != RESP_OKAY) begin
        fail($sformatf("%s: HOLD read back failed", what));
      end else if (data != wanted && (must_be_new || data != previous)) begin
        fail($sformatf("%s: HOLD reads 0x%08x, expected 0x%08x%s", what, data, wanted,
                       must_be_new ? "" : $sformatf(" or 0x%08x", previous)));
      end else if (data == wanted) begin
        model.write_hold(wanted);
      end
    end
  endtask

  task automatic cut_access(bit axi_side, int kind, int delay, int c, int lane);
    bit [31:0] value = rng.next();
    bit [31:0] old_state = model.state[c];
    bit [7:0] old_lane [16];
    bit [7:0] new_lane [16];
    bit [1:0] response;
    bit done;
    string what = $sformatf("%s reset %0d AXI cycles into a %s", axi_side ? "rst_axi_n" : "rst_core_n",
                            delay, kind == 0 ? "state write" : kind == 1 ? "lane commit" :
                            kind == 2 ? "state read" : kind == 3 ? "template read" : "HOLD set");
    longint reset_edge = -1;

    // Hold the context and stage words 0 to 2 uncut, so that only the write or commit is at stake
    if (kind < 2 && !model.held(c)) begin
      reg_write(ADDR_HOLD, 32'h8000_0000 | c);
    end
    if (kind == 1) begin
      for (int word = 0; word < 3; word++) begin
        reg_write(ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 4 * word), rng.next());
      end
    end

    // Hold the neighbour context, so that a HOLD set that lands moves the hold
    if (kind == 4) begin
      reg_write(ADDR_HOLD, 32'h8000_0000 | (c ^ 1));
    end
    for (int b = 0; b < 16; b++) begin
      old_lane[b] = model.template_bytes[c][16 * lane + b];
      new_lane[b] = (b < 12) ? model.staging[b / 4][8 * (b % 4) +: 8] : value[8 * (b - 12) +: 8];
    end
    if (kind == 0) begin
      void'(model.write(ADDR_STATE + 16'(4 * c), value, 4'hF));
    end
    if (kind == 1) begin
      void'(model.write(ADDR_TEMPLATE + 16'(64 * c + 16 * lane + 12), value, 4'hF));
    end

    @(posedge clk_axi);
    fork
      target_access(kind, c, lane, value, response, done);
      begin
        repeat (delay) @(posedge clk_axi);
        if (axi_side) begin
          drive_phase();
          rst_axi_n = 1'b0;
          repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
          drive_phase();
          rst_axi_n = 1'b1;
        end else begin
          drive_phase();
          rst_core_n = 1'b0;
          reset_edge = edge_count;
          repeat (CORE_RESET_CYCLES) @(posedge clk_core);
          drive_phase();
          rst_core_n = 1'b1;
        end
      end
    join

    // Judge the response
    if (axi_side) begin
      adopt_target(kind, c, lane, old_state, old_lane, new_lane, done, what);
    end else begin
      if (!done) begin
        fail($sformatf("%s: no response", what));
      end else if (response != RESP_OKAY && response != RESP_SLVERR) begin
        fail($sformatf("%s: response %0d", what, response));
      end else if (kind < 2 && write_valid_edge >= reset_edge + 2 && response == RESP_OKAY) begin
        // A write not answered when the slave saw the reset is cut, and HOLD is gone after it
        fail($sformatf("%s: OKAY raised at edge %0d, after the reset took effect at edge %0d", what,
                       write_valid_edge, reset_edge));
      end
      if (kind < 2 && write_valid_edge >= reset_edge + 2) begin
        cut_writes_late++;
      end
      adopt_target(kind, c, lane, old_state, old_lane, new_lane, done && response == RESP_OKAY, what);
    end
  endtask

  // Keep every plane fed with random cells until told to stop
  task automatic feed_traffic(int contexts [$]);
    feed_running = 1;
    while (feed_running) begin
      wait_core(1);
      for (int p = 0; p < 4; p++) begin
        if (!feed_paused && plane_queue[p].size() < 2 && feed_rng.chance(30)) begin
          send(p, normal_cell(contexts[feed_rng.below(contexts.size())], -1, feed_rng));
        end
      end
    end
  endtask

  task automatic run_axi_resets();
    int contexts [$];
    int target_state = 201;
    int target_template = 457;
    int target_hold = 203;
    int lengths [5];
    int errors_before;
    watchdog_limit = 250000;
    program_classes(1);
    for (int i = 0; i < 6; i++) begin
      contexts.push_back(60 + i);
      contexts.push_back(316 + i);
    end
    refresh_contexts(contexts);
    reg_write(ADDR_HOLD, 32'h8000_0000 | target_state);
    reg_write(ADDR_STATE + 16'(4 * target_state), rng.next());
    reg_write(ADDR_HOLD, 32'h8000_0000 | target_template);
    for (int word = 0; word < 16; word++) begin
      reg_write(ADDR_TEMPLATE + 16'(64 * target_template + 4 * word), rng.next());
    end

    // Time each kind of access uncut
    for (int kind = 0; kind < 5; kind++) begin
      bit [1:0] response;
      bit done;
      longint start;
      if (kind < 2) begin
        reg_write(ADDR_HOLD, 32'h8000_0000 | (kind == 0 ? target_state : target_template));
      end
      @(posedge clk_axi);
      start = edge_count;
      target_access(kind, kind == 4 ? target_hold : kind == 0 || kind == 2 ? target_state : target_template, 1,
                    model.state[target_state],
                    response, done);
      lengths[kind] = int'((edge_count - start) / 2);
      if (kind == 0) begin
        void'(model.write(ADDR_STATE + 16'(4 * target_state), model.state[target_state], 4'hF));
      end
      if (kind == 1) begin
        void'(model.write(ADDR_TEMPLATE + 16'(64 * target_template + 16 + 12), model.state[target_state], 4'hF));
      end
      if (kind == 4) begin
        void'(model.write(ADDR_HOLD, 32'h8000_0000 | target_hold, 4'hF));
      end
      note($sformatf("access kind %0d takes %0d AXI cycles", kind, lengths[kind]));
    end

    // rst_axi_n in each cycle of each kind of access, with cells flowing
    errors_before = errors;
    fork
      feed_traffic(contexts);
      begin
        for (int kind = 0; kind < 5; kind++) begin
          for (int delay = 0; delay <= lengths[kind] + 1; delay++) begin
            cut_access(1, kind, delay, kind == 4 ? target_hold : kind == 0 || kind == 2 ? target_state :
                       target_template, delay % 4);
          end
        end
        arbitration_after_axi_reset();
        feed_running = 0;
      end
    join
    wait_drain("traffic through AXI resets");
    note("rst_axi_n in every cycle of state, commit, HOLD and read accesses");
    directed_done("axi_reset_each_cycle", errors_before);
    check_counters("after AXI resets");

    // rst_core_n in each cycle of each kind of access
    for (int kind = 0; kind < 4; kind++) begin
      errors_before = errors;
      for (int delay = 0; delay <= lengths[kind] + 1; delay++) begin
        cut_access(0, kind, delay, kind == 0 || kind == 2 ? target_state : target_template, delay % 4);
      end
      if (kind == 0) begin
        note($sformatf("core_reset_each_cycle: %0d of %0d state writes were answered after the reset took effect, each with SLVERR",
                       cut_writes_late, lengths[0] + 2));
        directed_done("core_reset_each_cycle", errors_before);
      end
    end
    note("rst_core_n in every cycle of state, commit and read accesses");
    recover_after_core_reset(contexts);
    check_counters("after core resets");
    hold_replaced(1, 0);
    check_counters("end");
  endtask

  // HOLD kept through rst_axi_n, then moved to another context
  task automatic hold_replaced(int a, int b);
    int errors_before = errors;
    int pair [$];
    int lane = 2;
    hdc_cell stale;
    hdc_cell held;
    hdc_cell again;
    hdc_cell released;
    pair.push_back(a);
    pair.push_back(b);
    refresh_contexts(pair);
    send(0, normal_cell(a));
    send(1, normal_cell(b));
    wait_drain("hold_replaced setup");

    // Install on a, cut by an AXI reset between two accesses
    reg_write(ADDR_HOLD, 32'h8000_0000 | a);
    for (int word = 0; word < 4; word++) begin
      reg_write(ADDR_TEMPLATE + 16'(64 * a + 16 * lane + 4 * word), rng.next());
    end
    axi_reset_pulse();
    hold_expect(32'h8000_0000 | a, "hold_replaced after rst_axi_n");

    // Move the hold to b
    reg_write(ADDR_HOLD, 32'h8000_0000 | b);
    hold_expect(32'h8000_0000 | b, "hold_replaced");
    stale = normal_cell(a);
    held = normal_cell(b);
    fabric_sequence[b]--;
    send(0, stale);
    send(1, held);
    wait_drain("hold_replaced cells");
    expect_outcome(stale, "dropped as DROP_STALE", "hold_replaced");
    expect_outcome(held, "dropped as DROP_HELD", "hold_replaced");
    if (!model.request[a] || model.request[b]) begin
      fail($sformatf("hold_replaced: request bits %0d on context %0d and %0d on context %0d", model.request[a], a,
                     model.request[b], b));
    end
    check_requests("hold_replaced");

    // A refresh restores a, and a release restores b
    send(2, refresh_cell(a));
    again = normal_cell(a);
    send(3, again);
    wait_drain("hold_replaced refresh");
    reg_write(ADDR_HOLD, b);
    released = normal_cell(b);
    send(0, released);
    wait_drain("hold_replaced release");
    expect_outcome(again, "sent", "hold_replaced");
    expect_outcome(released, "sent", "hold_replaced");
    check_counters("hold_replaced");
    directed_done("hold_replaced", errors_before);
  endtask

  // After rst_axi_n a write goes ahead of a read waiting with it
  task automatic arbitration_after_axi_reset();
    bit [31:0] read_value;
    bit [1:0] read_response;
    bit [1:0] write_response;
    bit read_done;
    bit write_done;
    bit [31:0] old_value = model.state[202];
    reg_write(ADDR_HOLD, 32'h8000_0000 | 202);
    reg_write(ADDR_STATE + 16'(4 * 202), old_value);
    axi_reset_pulse();
    fork
      axi_write_raw(ADDR_STATE + 16'(4 * 202), ~old_value, 4'hF, write_response, write_done);
      axi_read_raw(ADDR_STATE + 16'(4 * 202), read_value, read_response, read_done);
    join
    void'(model.write(ADDR_STATE + 16'(4 * 202), ~old_value, 4'hF));
    if (!read_done || !write_done || read_value != ~old_value) begin
      fail($sformatf("after rst_axi_n a read went ahead of a write waiting with it (read 0x%08x, written 0x%08x)",
                     read_value, ~old_value));
    end
    reg_write(ADDR_HOLD, 202);
    note("write first after rst_axi_n");
  endtask

  // Both resets at their minimum length from traffic in flight
  task automatic run_both_resets();
    int contexts [$];
    int target = 470;
    watchdog_limit = 250000;
    program_classes(1);
    reg_write(ADDR_RESYNC_INTERVAL, 8);
    pick_contexts(contexts, 16);
    for (int i = 0; i < contexts.size(); i++) begin
      if (contexts[i] == target) begin
        contexts[i] = target ^ 1;
      end
    end
    refresh_contexts(contexts);
    reg_write(ADDR_HOLD, 32'h8000_0000 | target);
    reg_write(ADDR_STATE + 16'(4 * target), rng.next());
    auto_refresh = 1;
    axi_random_timing = 1;
    fork
      feed_traffic(contexts);
      begin
        for (int round = 0; round < 6; round++) begin
          bit [31:0] old_state = model.state[target];
          bit [31:0] value = rng.next();
          bit [1:0] response;
          bit done;
          bit [7:0] unused [16];
          wait_core(rng.range(100, 400));
          if (!model.held(target)) begin
            reg_write(ADDR_HOLD, 32'h8000_0000 | target);
          end
          void'(model.write(ADDR_STATE + 16'(4 * target), value, 4'hF));
          @(posedge clk_axi);
          fork
            axi_write_raw(ADDR_STATE + 16'(4 * target), value, 4'hF, response, done);
            begin
              repeat (rng.range(0, 10)) @(posedge clk_axi);
              both_resets(round % 4);
            end
          join
          note($sformatf("both resets, order %0d, write %s", round % 4, outcome_name(done)));
          reg_check(ADDR_ID);
          adopt_target(0, target, 0, old_state, unused, unused, done && response == RESP_OKAY, "both resets");

          // Let the cells left over drain before the classes are valid again
          feed_paused = 1;
          auto_refresh = 0;
          wait_drain("cells cut by both resets");
          reg_write(ADDR_CLASS_VALID, 32'hFFFF);
          reg_write(ADDR_RESYNC_INTERVAL, 8);
          auto_refresh = 1;
          feed_paused = 0;
        end
        feed_running = 0;
      end
    join
    check_requests("after both resets", 40000);
    wait_drain("answers to requests", 40000);
    check_counters("end");
  endtask

  function automatic string outcome_name(bit done);
    if (done) begin
      return "answered";
    end
    return "cut";
  endfunction

  // Assert both resets for their minimum lengths in one of four orders
  task automatic both_resets(int order);
    case (order)
      0: begin
        drive_phase();
        rst_core_n = 1'b0;
        rst_axi_n = 1'b0;
        repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
        drive_phase();
        rst_core_n = 1'b1;
        rst_axi_n = 1'b1;
      end
      1: begin
        drive_phase();
        rst_core_n = 1'b0;
        @(posedge clk_axi);
        drive_phase();
        rst_axi_n = 1'b0;
        repeat (AXI_RESET_CYCLES - 1) @(posedge clk_axi);
        drive_phase();
        rst_core_n = 1'b1;
        @(posedge clk_axi);
        drive_phase();
        rst_axi_n = 1'b1;
      end
      2: begin
        drive_phase();
        rst_axi_n = 1'b0;
        @(posedge clk_core);
        drive_phase();
        rst_core_n = 1'b0;
        repeat (AXI_RESET_CYCLES - 1) @(posedge clk_axi);
        @(posedge clk_core);
        drive_phase();
        rst_axi_n = 1'b1;
        @(posedge clk_core);
        drive_phase();
        rst_core_n = 1'b1;
      end
      default: begin
        drive_phase();
        rst_axi_n = 1'b0;
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        drive_phase();
        rst_core_n = 1'b1;
        @(posedge clk_axi);
        drive_phase();
        rst_axi_n = 1'b1;
      end
    endcase
  endtask

  // Four-state check of the control outputs after reset
  task automatic run_xcheck();
    int c = 9;
    watchdog_limit = 20000;
    wait_core(40);
    reg_check(ADDR_ID);
    reg_check(ADDR_HOLD);
    reg_check(ADDR_CLASS_VALID);
    choose_context(c);
    send(0, refresh_cell(c));
    send(1, normal_cell(c));
    wait_drain("first cells");
    note("no control output unknown after the resets");
  endtask

  // Counter freeze

  localparam int FREEZE_SLACK = 64;
  int freeze_out_context = 500;
  int freeze_refresh_context = 501;
  int freeze_class_context = 502;
  bit [31:0] snapshot [COUNTERS];

  // Choose between two texts, which a conditional operator would pad to one width
  function automatic string text_if(bit condition, string chosen, string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  // Write COUNTER_FREEZE and give the edge T at which the write acted
  task automatic freeze_write(bit [31:0] data, bit [3:0] strobes, output longint acted);
    reg_write(ADDR_COUNTER_FREEZE, data, strobes);
    acted = write_effect_edge(1);
  endtask

  // Read every counter without judging it
  task automatic take_snapshot(string where);
    for (int i = 0; i < COUNTERS; i++) begin
      bit [1:0] response;
      bit done;
      axi_read_raw(ADDR_COUNTER + 16'(4 * i), snapshot[i], response, done);
      if (!done || response != RESP_OKAY) begin
        fail($sformatf("%s: counter %s not read", where, counter_name(i)));
      end
    end
  endtask

  // Require each counter to read as it was frozen
  function automatic void compare_snapshot(bit [31:0] wanted [COUNTERS], string where);
    for (int i = 0; i < COUNTERS; i++) begin
      if (snapshot[i] != wanted[i]) begin
        fail($sformatf("%s: %s reads %0d while frozen, expected %0d", where, counter_name(i), snapshot[i],
                       wanted[i]));
      end
    end
  endfunction

  function automatic bit exactly_timed(int index);
    return index == CELLS_OUT || index == RESYNC_SENT || index >= DROP_FRAMING0;
  endfunction

  // Take counters read while frozen into the model. The counters that the ports time exactly must agree
  // with it. A pipeline counter may differ by the events that the model placed within FREEZE_SLACK edges
  // of T, because the bench takes their issue cycles as the earliest that the ports allow.
  function automatic void adopt_frozen(bit [31:0] values [COUNTERS], longint acted, string where);
    for (int i = 0; i < COUNTERS; i++) begin
      longint difference = longint'(values[i]) - longint'(model.counter[i]);
      int near = 0;
      foreach (model.event_edge[n]) begin
        if (model.event_index[n] == i && model.event_edge[n] >= acted - FREEZE_SLACK &&
            model.event_edge[n] < acted + FREEZE_SLACK) begin
          near++;
        end
      end
      if (exactly_timed(i) && difference != 0) begin
        fail($sformatf("%s: %s froze at %0d, the model at %0d", where, counter_name(i), values[i],
                       model.counter[i]));
      end else if (difference > near || -difference > near) begin
        fail($sformatf("%s: %s froze at %0d, the model at %0d with %0d events near the freeze", where,
                       counter_name(i), values[i], model.counter[i], near));
      end
      model.counter[i] = values[i];
    end
  endfunction

  // Freeze in mid-traffic, read the same set twice while events are lost, clear some, drain, and count again
  task automatic freeze_in_traffic(int contexts [$]);
    bit [31:0] first [COUNTERS];
    int cleared [3] = '{CELLS_OUT, DROP_GAP, DROP_FRAMING0 + 2};
    longint acted;
    longint first_beats;
    int errors_before = errors;
    auto_refresh = 1;
    resync_ready_percent = 60;
    for (int p = 0; p < 4; p++) begin
      plane_percent[p] = 60;
    end
    for (int i = 0; i < 500; i++) begin
      random_cell(contexts, rng.below(4));
    end
    wait_core(300);
    freeze_write(1, 4'hF, acted);
    note($sformatf("counters frozen at edge %0d in traffic", acted));
    take_snapshot("frozen");
    first = snapshot;
    first_beats = egress_first_beats;
    wait_core(300);
    take_snapshot("frozen, read again");
    compare_snapshot(first, "frozen, read again");
    if (egress_first_beats == first_beats) begin
      fail("freeze in traffic: no cell left while frozen, so no event was lost");
    end

    // Clear three counters while frozen
    foreach (cleared[i]) begin
      bit [31:0] data;
      reg_write(ADDR_COUNTER + 16'(4 * cleared[i]), 32'h0, 4'b0100);
      first[cleared[i]] = 0;
      reg_read(ADDR_COUNTER + 16'(4 * cleared[i]), data);
      if (data != 0) begin
        fail($sformatf("freeze in traffic: %s reads %0d after a clear while frozen", counter_name(cleared[i]),
                       data));
      end
    end
    wait_drain("frozen traffic", 40000);
    check_requests("frozen traffic");
    wait_drain("answers while frozen");
    take_snapshot("frozen after the traffic");
    compare_snapshot(first, "frozen after the traffic");
    note($sformatf("%0d cells left while frozen", egress_first_beats - first_beats));
    adopt_frozen(snapshot, acted, "freeze in traffic");

    // Count again
    freeze_write(0, 4'h1, acted);
    for (int i = 0; i < 200; i++) begin
      random_cell(contexts, rng.below(4));
    end
    wait_drain("traffic after the freeze", 40000);
    check_requests("traffic after the freeze");
    wait_drain("answers after the freeze");
    check_counters("counting again after the freeze");
    if (model.counter[CELLS_OUT] == 0) begin
      fail("freeze in traffic: CELLS_OUT did not count after the freeze ended");
    end
    for (int p = 0; p < 4; p++) begin
      plane_percent[p] = 100;
    end
    resync_ready_percent = 100;
    directed_done("freeze_in_traffic", errors_before);
  endtask

  // Wait for a condition of the ports, with a limit
  task automatic wait_until_presented(bit resync, string what);
    longint start = edge_count;
    while (((resync ? resync_valid : egress_valid) !== 1'b1) && edge_count - start < 2000) begin
      wait_core(1);
    end
    if ((resync ? resync_valid : egress_valid) !== 1'b1) begin
      fail($sformatf("%s: nothing presented to hold", what));
    end
  endtask

  // One COUNTER_FREEZE write against one event, placed at a distance from T. The ports place the edge that
  // begins the event's counting cycle between lo and hi: exactly for CELLS_OUT, RESYNC_SENT and the framing
  // counters, from the first egress beat (I+8) for REFRESH_OK, and within two edges for DROP_KIND and
  // DROP_CLASS, whose issue cycle depends on the slot phase.
  task automatic freeze_trial(int index, bit value, int distance, inout string seen);
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [1:0] response;
    bit done;
    longint acted;
    longint target = -1;
    longint lo;
    longint hi;
    int pause = 1;
    int lead = 0;
    int plane = (index >= DROP_FRAMING0) ? index - DROP_FRAMING0 : 2;
    int count;
    hdc_cell fabric_cell = null;
    string what = $sformatf("%s %s, event %0d edges from T", counter_name(index),
                            text_if(value, "freeze", "unfreeze"), distance);

    // Start idle in the other state
    if (model.counter_freeze == value) begin
      freeze_write(!value, 4'hF, acted);
    end
    reg_read(ADDR_COUNTER + 16'(4 * index), count_before);

    // Hold the event ready
    if (index == CELLS_OUT) begin
      egress_hold_low = 1;
      send(0, normal_cell(freeze_out_context, 8));
      wait_until_presented(0, what);
      wait_core(2);
    end else if (index == RESYNC_SENT) begin
      wait_until_presented(1, what);
      wait_core(2);
    end else if (index < DROP_FRAMING0) begin
      int base = (index == DROP_CLASS) ? 12 : 8;
      lead = (base + 2 - distance) / 2;
      pause = distance - base + 2 * lead;
      case (index)
        REFRESH_OK: fabric_cell = refresh_cell(freeze_refresh_context);
        DROP_KIND: fabric_cell = new_cell(2, freeze_refresh_context, 0, 0, random_delta());
        default: fabric_cell = normal_cell(freeze_class_context);
      endcase
    end else begin
      pause = distance + 5;
      fabric_cell = normal_cell(freeze_out_context);
      fabric_cell.framing = 1;
      fabric_sequence[freeze_out_context]--;
    end

    // Place the event and start the write, whose handshake is two edges after this clk_axi edge
    @(posedge clk_axi);
    drive_phase();
    if (index == CELLS_OUT) begin
      target = edge_count + 5 + distance;
      egress_accept_edge = target;
    end else if (index == RESYNC_SENT) begin
      target = edge_count + 5 + distance;
      resync_accept_edge = target;
    end else begin
      plane_pause[plane] = pause;
      send(plane, fabric_cell);
      target = edge_count + pause;
      repeat (lead) @(posedge clk_axi);
      drive_phase();
    end
    freeze_write(value, 4'hF, acted);
    while (edge_count <= target) begin
      wait_core(1);
    end
    egress_hold_low = 0;
    egress_accept_edge = -1;
    resync_accept_edge = -1;
    wait_drain("freeze trial");

    // Find the counting cycle from the ports
    case (index)
      CELLS_OUT: begin
        lo = egress_last_edge;
        hi = lo;
      end
      RESYNC_SENT: begin
        lo = resync_last_accept;
        hi = lo;
      end
      REFRESH_OK: begin
        expect_outcome(fabric_cell, "sent", what);
        lo = egress_last_first_edge - 5;
        hi = lo;
        if (lo - fabric_cell.arrival_edge != 6 && lo - fabric_cell.arrival_edge != 7) begin
          fail($sformatf("%s: first egress beat %0d edges after the eighth beat, not 11 or 12", what,
                         egress_last_first_edge - fabric_cell.arrival_edge));
        end
      end
      DROP_KIND: begin
        expect_outcome(fabric_cell, "dropped as DROP_KIND", what);
        lo = fabric_cell.arrival_edge + HEAD_DELAY + 1 + CHECK_COUNT_CYCLE;
        hi = lo + 1;
      end
      DROP_CLASS: begin
        expect_outcome(fabric_cell, "dropped as DROP_CLASS", what);
        lo = fabric_cell.arrival_edge + HEAD_DELAY + 1 + CLASS_COUNT_CYCLE;
        hi = lo + 1;
      end
      default: begin
        lo = framing_found_edge[plane];
        hi = lo;
      end
    endcase
    if (exactly_timed(index) && lo != target) begin
      fail($sformatf("%s: event at edge %0d, placed for edge %0d", what, lo, target));
    end

    // Counted when its cycle begins before T under a freeze, and at T or later under an unfreeze
    axi_read_raw(ADDR_COUNTER + 16'(4 * index), count_after, response, done);
    count = int'(count_after - count_before);
    if (!done || response != RESP_OKAY) begin
      fail($sformatf("%s: counter not read", what));
    end else if (count != 0 && count != 1) begin
      fail($sformatf("%s: counter moved by %0d", what, count));
    end else if (hi < acted && count != int'(value)) begin
      fail($sformatf("%s: event at edge %0d before T at %0d was %s", what, hi, acted,
                     text_if(count != 0, "counted", "lost")));
    end else if (lo >= acted && count != int'(!value)) begin
      fail($sformatf("%s: event at edge %0d, T at %0d, was %s", what, lo, acted,
                     text_if(count != 0, "counted", "lost")));
    end
    if (exactly_timed(index) && count_after != model.counter[index]) begin
      fail($sformatf("%s: counter reads %0d, the model %0d", what, count_after, model.counter[index]));
    end
    model.counter[index] = count_after;
    seen = {seen, $sformatf(" %0d%s:%0d", lo - acted, text_if(lo == hi, "", "+"), count)};
    freeze_expect(value, what);
  endtask

  // Sweep each kind of event across the edge of a freeze and of an unfreeze
  task automatic freeze_edges(int stale [$]);
    int kinds [6] = '{CELLS_OUT, RESYNC_SENT, DROP_FRAMING0 + 3, REFRESH_OK, DROP_KIND, DROP_CLASS};
    int errors_before = errors;
    longint acted;
    reg_write(ADDR_CLASS_VALID, 32'h7FFF);
    reg_write(ADDR_RESYNC_INTERVAL, 8);
    auto_refresh = 0;
    resync_hold = 1;
    foreach (stale[i]) begin
      send(i % 4, normal_cell(stale[i]));
    end
    wait_drain("stale contexts");
    foreach (kinds[k]) begin
      for (int value = 1; value >= 0; value--) begin
        string seen = "";
        int low = exactly_timed(kinds[k]) ? -4 : -5;
        int high = exactly_timed(kinds[k]) ? 4 : 5;
        for (int distance = low; distance <= high; distance++) begin
          freeze_trial(kinds[k], value[0], distance, seen);
        end
        note($sformatf("%s across %s, edge from T and count:%s", counter_name(kinds[k]),
                       text_if(value[0], "a freeze", "an unfreeze"), seen));
      end
    end

    // Answer the stale contexts
    freeze_write(0, 4'hF, acted);
    resync_hold = 0;
    foreach (stale[i]) begin
      send(i % 4, refresh_cell(stale[i]));
    end
    wait_drain("stale contexts answered");
    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
    reg_write(ADDR_RESYNC_INTERVAL, 64);
    wait_drain("requests answered");
    check_counters("freeze edges");
    directed_done("freeze_edges", errors_before);
  endtask

  // A clear against a CELLS_OUT event in each cycle around the clear, frozen and not
  task automatic clear_against_freeze();
    int errors_before = errors;
    longint acted;
    string text [2] = '{"", ""};
    for (int frozen = 0; frozen < 2; frozen++) begin
      for (int distance = -2; distance <= 2; distance++) begin
        bit [31:0] data;
        bit [31:0] wanted = (!frozen && distance >= 0) ? 1 : 0;
        longint target;

        // Give the counter a value to clear
        if (model.counter_freeze) begin
          freeze_write(0, 4'hF, acted);
        end
        send(1, normal_cell(freeze_out_context, 8));
        wait_drain("clear setup");
        if (frozen) begin
          freeze_write(1, 4'hF, acted);
        end
        egress_hold_low = 1;
        send(0, normal_cell(freeze_out_context, 8));
        wait_until_presented(0, "clear against freeze");
        wait_core(2);

        // The cycle of the clear ends at T, five edges after the edge that now starts the write
        @(posedge clk_axi);
        drive_phase();
        target = edge_count + 4 + distance;
        egress_accept_edge = target;
        reg_write(ADDR_COUNTER + 16'(4 * CELLS_OUT), 32'h0, 4'b1000);
        acted = write_effect_edge(1);
        while (edge_count <= target) begin
          wait_core(1);
        end
        egress_hold_low = 0;
        egress_accept_edge = -1;
        wait_drain("clear against freeze");
        if (egress_last_edge != target) begin
          fail($sformatf("clear against freeze: last beat at edge %0d, placed for %0d", egress_last_edge, target));
        end
        reg_read(ADDR_COUNTER + 16'(4 * CELLS_OUT), data);
        if (data != wanted) begin
          fail($sformatf("clear %s with a cell %0d edges from T-1: CELLS_OUT reads %0d, expected %0d",
                         text_if(frozen[0], "while frozen", "unfrozen"), egress_last_edge - (acted - 1), data,
                         wanted));
        end
        text[frozen] = {text[frozen], $sformatf(" %0d:%0d", egress_last_edge - (acted - 1), data)};
      end
    end
    freeze_write(0, 4'hF, acted);
    note($sformatf("CELLS_OUT after a clear, by edge of the last beat from the cycle of the clear: unfrozen%s, frozen%s",
                   text[0], text[1]));
    directed_done("clear_against_freeze", errors_before);
  endtask

  // Cut an access in flight and another held behind it with rst_core_n, and take the first response only
  // after the reset has ended. Each ends with one SLVERR and the held one is not performed after the reset,
  // so a held freeze write leaves COUNTER_FREEZE clear.
  task automatic held_access_cut(bit held_write);
    bit [31:0] first_data;
    bit [31:0] held_data;
    bit [1:0] first_response;
    bit [1:0] held_response;
    bit first_done;
    bit held_done;
    string what = text_if(held_write, "freeze write held behind a read", "freeze read held behind a write");

    // Serve the other kind last, so that the held kind waits its turn
    if (held_write) begin
      reg_write(ADDR_SKEW_TIMEOUT, 32'd16);
    end else begin
      reg_check(ADDR_ID);
    end
    response_wait = 8;
    @(posedge clk_axi);
    fork
      if (held_write) begin
        axi_read_raw(ADDR_ID, first_data, first_response, first_done);
      end else begin
        axi_write_raw(ADDR_SKEW_TIMEOUT, 32'd16, 4'hF, first_response, first_done);
      end
      if (held_write) begin
        axi_write_raw(ADDR_COUNTER_FREEZE, 32'h1, 4'hF, held_response, held_done);
      end else begin
        axi_read_raw(ADDR_COUNTER_FREEZE, held_data, held_response, held_done);
      end
      begin
        @(posedge clk_axi);
        drive_phase();
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        drive_phase();
        rst_core_n = 1'b1;
      end
    join
    response_wait = -1;
    if (!first_done || first_response != RESP_SLVERR) begin
      fail($sformatf("%s: the access in flight ended with response %0d, expected SLVERR", what, first_response));
    end
    if (!held_done || held_response != RESP_SLVERR) begin
      fail($sformatf("%s: the held access ended with response %0d, expected SLVERR", what, held_response));
    end
    reg_check(ADDR_ID);
    freeze_expect(0, what);
    reg_check(ADDR_SKEW_TIMEOUT);
    note($sformatf("%s, both cut by rst_core_n and answered after it", what));
  endtask

  // rst_axi_n keeps the freeze and rst_core_n clears it, in mid-traffic and in each cycle of a freeze write
  task automatic freeze_resets(int contexts [$]);
    bit [31:0] first [COUNTERS];
    longint acted;
    int errors_before = errors;
    string text = "";

    // rst_axi_n in traffic while frozen
    fork
      feed_traffic(contexts);
      begin
        wait_core(200);
        freeze_write(1, 4'hF, acted);
        take_snapshot("before rst_axi_n");
        first = snapshot;
        wait_core(100);
        axi_reset_pulse();
        freeze_expect(1, "first access after rst_axi_n");
        wait_core(200);
        take_snapshot("after rst_axi_n");
        compare_snapshot(first, "after rst_axi_n");
        feed_running = 0;
      end
    join
    wait_drain("traffic through rst_axi_n");
    take_snapshot("drained after rst_axi_n");
    compare_snapshot(first, "drained after rst_axi_n");
    adopt_frozen(snapshot, acted, "freeze through rst_axi_n");
    freeze_write(0, 4'hF, acted);
    check_counters("freeze kept through rst_axi_n");

    // rst_core_n in traffic while frozen
    fork
      feed_traffic(contexts);
      begin
        wait_core(200);
        freeze_write(1, 4'hF, acted);
        wait_core(100);
        core_reset_pulse();
        freeze_expect(0, "first access after rst_core_n");
        wait_core(100);
        feed_running = 0;
      end
    join
    recover_after_core_reset(contexts);
    check_counters("counting after rst_core_n");
    if (model.counter[CELLS_OUT] == 0 || model.counter[REFRESH_OK] == 0) begin
      fail("freeze cleared by rst_core_n: no cell counted after the reset");
    end

    // A freeze written in the first cycle after each reset
    axi_reset_pulse();
    freeze_write(1, 4'hF, acted);
    freeze_expect(1, "freeze written in the first cycle after rst_axi_n");
    take_snapshot("frozen after rst_axi_n");
    first = snapshot;
    for (int i = 0; i < 8; i++) begin
      send(i % 4, normal_cell(contexts[i]));
    end
    wait_drain("frozen after rst_axi_n");
    take_snapshot("cells after rst_axi_n");
    compare_snapshot(first, "cells after rst_axi_n");
    check_counters("frozen in the first cycle after rst_axi_n");
    core_reset_pulse();
    freeze_write(1, 4'hF, acted);
    freeze_expect(1, "freeze written in the first cycle after rst_core_n");
    recover_after_core_reset(contexts);
    take_snapshot("frozen since rst_core_n");
    for (int i = 0; i < COUNTERS; i++) begin
      if (snapshot[i] != 0) begin
        fail($sformatf("frozen since rst_core_n: %s reads %0d", counter_name(i), snapshot[i]));
      end
    end
    check_counters("frozen in the first cycle after rst_core_n");
    freeze_write(0, 4'hF, acted);

    // rst_axi_n in each cycle of a freeze write, which lands or not, and the counters follow the bit
    for (int delay = 0; delay < 8; delay++) begin
      bit [31:0] data;
      bit [1:0] response;
      bit done;
      bit written;
      bit [31:0] out_before = model.counter[CELLS_OUT];
      @(posedge clk_axi);
      fork
        axi_write_raw(ADDR_COUNTER_FREEZE, 32'h1, 4'hF, response, written);
        begin
          repeat (delay) @(posedge clk_axi);
          axi_reset_pulse();
        end
      join
      axi_read_raw(ADDR_COUNTER_FREEZE, data, response, done);
      if (written && data != 1) begin
        fail($sformatf("rst_axi_n %0d cycles into a freeze write: answered, but COUNTER_FREEZE reads 0x%08x",
                       delay, data));
      end else if (!done || response != RESP_OKAY || data > 1) begin
        fail($sformatf("rst_axi_n %0d cycles into a freeze write: COUNTER_FREEZE reads 0x%08x, response %0d",
                       delay, data, response));
      end
      model.effect_edge = edge_count;
      void'(model.write(ADDR_COUNTER_FREEZE, data, 4'hF));
      model.effect_edge = -1;
      send(delay % 4, normal_cell(contexts[delay], 8));
      wait_drain("cut freeze write");
      reg_check(ADDR_COUNTER + 16'(4 * CELLS_OUT));
      if (model.counter[CELLS_OUT] != out_before + (data[0] ? 0 : 1)) begin
        fail($sformatf("rst_axi_n %0d cycles into a freeze write: CELLS_OUT does not follow COUNTER_FREEZE %0d",
                       delay, data[0]));
      end
      text = {text, $sformatf("%0d", data[0])};
      if (data[0]) begin
        freeze_write(0, 4'hF, acted);
      end
    end
    note($sformatf("COUNTER_FREEZE after rst_axi_n 0 to 7 cycles into a write of 1: %s", text));

    // rst_core_n in each cycle of a freeze write leaves it clear
    text = "";
    for (int delay = 0; delay < 8; delay++) begin
      bit [1:0] response;
      bit done;
      @(posedge clk_axi);
      fork
        axi_write_raw(ADDR_COUNTER_FREEZE, 32'h1, 4'hF, response, done);
        begin
          repeat (delay) @(posedge clk_axi);
          core_reset_pulse();
        end
      join
      if (!done || (response != RESP_OKAY && response != RESP_SLVERR)) begin
        fail($sformatf("rst_core_n %0d cycles into a freeze write: response %0d", delay, response));
      end
      text = {text, text_if(response == RESP_OKAY, "O", "S")};
      freeze_expect(0, $sformatf("rst_core_n %0d cycles into a freeze write", delay));
    end
    note($sformatf("responses of freeze writes with rst_core_n 0 to 7 cycles in: %s", text));
    held_access_cut(1);
    held_access_cut(0);
    recover_after_core_reset(contexts);
    check_counters("freeze writes cut by rst_core_n");
    directed_done("freeze_resets", errors_before);
  endtask

  // Counter freeze checks, which follow the register checks in the axi run
  task automatic counter_freeze_checks();
    int contexts [$];
    int stale [$];

    // Start again from both resets with the block drained
    // The core reset takes every context out of sync, so that the stale contexts of the edge sweep draw
    // requests, and the AXI reset leaves the slave as at the start of a run.
    axi_random_timing = 0;
    wait_drain("register checks");
    core_reset_pulse();
    axi_reset_pulse();
    note("counter freeze checks from both resets");

    // Set up the contexts of the freeze checks
    program_classes(1);
    for (int i = 0; i < 32; i++) begin
      contexts.push_back(2 * i);
      contexts.push_back(256 + 2 * i);
    end
    for (int i = 0; i < 8; i++) begin
      stale.push_back(64 * i + 37);
    end
    fabric_header_length[freeze_out_context] = 40;
    fabric_class[freeze_out_context] = 1;
    fabric_header_length[freeze_refresh_context] = 24;
    fabric_class[freeze_refresh_context] = 2;
    fabric_header_length[freeze_class_context] = 30;
    fabric_class[freeze_class_context] = 15;
    reg_write(ADDR_RESYNC_INTERVAL, 16);
    refresh_contexts(contexts);
    send(0, refresh_cell(freeze_out_context));
    send(1, refresh_cell(freeze_refresh_context));
    send(2, refresh_cell(freeze_class_context));
    wait_drain("freeze contexts");
    check_counters("freeze start");

    // Freeze in traffic, against each kind of event, against a clear, and through the resets
    freeze_in_traffic(contexts);
    freeze_edges(stale);
    clear_against_freeze();
    freeze_resets(contexts);
    check_counters("freeze end");
  endtask

  // Run selection

  initial begin
    bench_start();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "traffic": begin
        if (part_name == "planes") begin
          run_planes();
        end else begin
          run_traffic();
        end
      end
      "resync": run_resync();
      "axi": begin
        run_axi();
        counter_freeze_checks();
      end
      "ties": run_ties();
      "resets": begin
        if (part_name == "axi") begin
          run_axi_resets();
        end else if (part_name == "both") begin
          run_both_resets();
        end else begin
          run_core_resets();
        end
      end
      "formats": run_formats();
      "xcheck": run_xcheck();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_bench();
  end

endmodule
