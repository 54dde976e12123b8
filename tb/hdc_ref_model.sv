// Barbet-HDC reference model

package hdc_ref_pkg;

  localparam int CONTEXTS = 512;
  localparam int CLASSES = 16;
  localparam int MAX_EDITS = 8;
  localparam int COUNTERS = 13;

  // Counter indices
  localparam int CELLS_OUT = 0;
  localparam int REFRESH_OK = 1;
  localparam int DROP_GAP = 2;
  localparam int DROP_STALE = 3;
  localparam int DROP_KIND = 4;
  localparam int DROP_LENGTH = 5;
  localparam int DROP_CLASS = 6;
  localparam int DROP_HELD = 7;
  localparam int RESYNC_SENT = 8;
  localparam int DROP_FRAMING0 = 9;

  // Counting cycles of the pipeline counters, after the issue cycle I
  localparam int CHECK_COUNT_CYCLE = 3;
  localparam int CLASS_COUNT_CYCLE = 7;

  // Counter events kept for a freeze or clear that acts in the past
  localparam longint EVENT_HORIZON = 4096;

  // Cell kinds
  localparam int KIND_NORMAL = 0;
  localparam int KIND_REFRESH = 1;

  // Edit kinds
  localparam int EDIT_NONE = 0;
  localparam int EDIT_INCREMENT = 1;
  localparam int EDIT_LENGTH = 2;
  localparam int EDIT_REPLACE = 3;
  localparam int EDIT_CHECKSUM = 4;

  // AXI responses
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // Register addresses
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_PARAMS = 16'h0004;
  localparam bit [15:0] ADDR_SKEW_TIMEOUT = 16'h0008;
  localparam bit [15:0] ADDR_RESYNC_INTERVAL = 16'h000C;
  localparam bit [15:0] ADDR_CLASS_VALID = 16'h0010;
  localparam bit [15:0] ADDR_HOLD = 16'h0014;
  localparam bit [15:0] ADDR_COUNTER_FREEZE = 16'h0018;
  localparam bit [15:0] ADDR_COUNTER = 16'h0100;
  localparam bit [15:0] ADDR_STATE = 16'h1000;
  localparam bit [15:0] ADDR_EDIT = 16'h2000;
  localparam bit [15:0] ADDR_TEMPLATE = 16'h8000;
  localparam bit [31:0] ID_VALUE = 32'h4844_4301;

  function automatic string counter_name(int index);
    string names [COUNTERS] = '{"CELLS_OUT", "REFRESH_OK", "DROP_GAP", "DROP_STALE", "DROP_KIND",
                                "DROP_LENGTH", "DROP_CLASS", "DROP_HELD", "RESYNC_SENT",
                                "DROP_FRAMING0", "DROP_FRAMING1", "DROP_FRAMING2", "DROP_FRAMING3"};
    return names[index];
  endfunction

  function automatic bit timestamp_earlier(bit [15:0] a, bit [15:0] b);
    bit [15:0] difference;
    difference = b - a;
    return difference >= 1 && difference <= 32767;
  endfunction

  // Ones' complement addition with the carry added back
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // Xorshift generator, so that every simulator draws the same traffic
  class hdc_random;
    bit [63:0] seed;

    function new(bit [63:0] start);
      seed = start ^ 64'h9E37_79B9_7F4A_7C15;
      if (seed == 0) begin
        seed = 1;
      end
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      seed ^= seed << 13;
      seed ^= seed >> 7;
      seed ^= seed << 17;
      return seed[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // One fabric cell as the planes carry it
  class hdc_cell;
    bit [7:0] data [128];
    int plane;
    int serial;
    int framing;
    bit discarded;
    bit arrived;
    longint arrival_edge;
    longint issue_edge = -1;
    string outcome = "not yet issued";

    function bit [127:0] beat(int index);
      bit [127:0] value;
      for (int k = 0; k < 16; k++) begin
        value[8 * k +: 8] = data[16 * index + k];
      end
      return value;
    endfunction

    function bit [127:0] beat0();
      return beat(0);
    endfunction

    function int kind();
      bit [127:0] value = beat0();
      return int'(value[1:0]);
    endfunction

    function int context_index();
      bit [127:0] value = beat0();
      return int'(value[10:2]);
    endfunction

    function bit [15:0] sequence_number();
      bit [127:0] value = beat0();
      return value[26:11];
    endfunction

    function bit [15:0] timestamp();
      bit [127:0] value = beat0();
      return value[42:27];
    endfunction

    function int payload_length();
      bit [127:0] value = beat0();
      return int'(value[49:43]);
    endfunction

    function bit [77:0] delta();
      bit [127:0] value = beat0();
      return value[127:50];
    endfunction

    function void set_beat0(int kind_value, int context_value, bit [15:0] sequence_value,
                            bit [15:0] timestamp_value, int length, bit [77:0] delta_value);
      bit [127:0] value;
      value[1:0] = kind_value[1:0];
      value[10:2] = context_value[8:0];
      value[26:11] = sequence_value;
      value[42:27] = timestamp_value;
      value[49:43] = length[6:0];
      value[127:50] = delta_value;
      for (int k = 0; k < 16; k++) begin
        data[k] = value[8 * k +: 8];
      end
    endfunction

    function string describe();
      return $sformatf("plane %0d serial %0d kind %0d context %0d sequence %0d timestamp %0d length %0d",
                       plane, serial, kind(), context_index(), sequence_number(), timestamp(),
                       payload_length());
    endfunction
  endclass

  // Outcome of one cell: the drop counter, or -1 and the egress bytes
  class hdc_result;
    int drop;
    int kind;
    int context_index;
    int plane;
    int serial;
    bit [7:0] bytes [$];

    function string describe();
      if (drop >= 0) begin
        return $sformatf("dropped as %s", counter_name(drop));
      end
      return $sformatf("sent, %0d bytes", bytes.size());
    endfunction
  endclass

  class hdc_ref_model;
    int edits;

    // Context storage
    bit [31:0] state [CONTEXTS];
    bit [7:0] template_bytes [CONTEXTS][64];
    bit in_sync [CONTEXTS];
    bit request [CONTEXTS];
    bit requested_since_reset [CONTEXTS];
    bit state_unknown [CONTEXTS];
    bit state_set [CONTEXTS];
    bit [3:0] template_unknown [CONTEXTS];

    // Edit table and registers
    bit [19:0] edit_entry [CLASSES][MAX_EDITS];
    bit edit_known [CLASSES][MAX_EDITS];
    bit [15:0] class_valid;
    bit [7:0] skew_timeout;
    bit [15:0] resync_interval;
    bit hold_valid;
    bit [8:0] hold_context;
    bit [31:0] staging [4];
    bit [31:0] counter [COUNTERS];
    int faults;

    // Counter freeze
    // Each event is kept with the edge that begins its counting cycle, so that a
    // freeze or clear whose edge T has already passed can judge the events since.
    bit counter_freeze;
    longint freeze_edges [$];
    bit freeze_values [$];
    longint event_edge [$];
    int event_index [$];
    bit event_counted [$];
    longint cleared_edge [COUNTERS];
    longint latest_edge;
    longint effect_edge = -1;
    longint cell_edge;

    function new(int edits_per_class);
      edits = edits_per_class;
      for (int c = 0; c < CONTEXTS; c++) begin
        state_unknown[c] = 1;
        template_unknown[c] = 4'hF;
      end
      core_reset();
    endfunction

    function void core_reset();
      for (int c = 0; c < CONTEXTS; c++) begin
        in_sync[c] = 0;
        request[c] = 0;
        requested_since_reset[c] = 0;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] = 0;
      end
      for (int w = 0; w < 4; w++) begin
        staging[w] = 0;
      end
      class_valid = 0;
      skew_timeout = 16;
      resync_interval = 64;
      hold_valid = 0;
      hold_context = 0;
      counter_freeze = 0;
      freeze_edges.delete();
      freeze_values.delete();
      event_edge.delete();
      event_index.delete();
      event_counted.delete();
      for (int i = 0; i < COUNTERS; i++) begin
        cleared_edge[i] = -1;
      end
    endfunction

    function void copy_from(hdc_ref_model other);
      edits = other.edits;
      state = other.state;
      template_bytes = other.template_bytes;
      in_sync = other.in_sync;
      request = other.request;
      requested_since_reset = other.requested_since_reset;
      state_unknown = other.state_unknown;
      state_set = other.state_set;
      template_unknown = other.template_unknown;
      edit_entry = other.edit_entry;
      edit_known = other.edit_known;
      class_valid = other.class_valid;
      skew_timeout = other.skew_timeout;
      resync_interval = other.resync_interval;
      hold_valid = other.hold_valid;
      hold_context = other.hold_context;
      staging = other.staging;
      counter = other.counter;
      counter_freeze = other.counter_freeze;
      freeze_edges = other.freeze_edges;
      freeze_values = other.freeze_values;
      event_edge = other.event_edge;
      event_index = other.event_index;
      event_counted = other.event_counted;
      cleared_edge = other.cleared_edge;
      latest_edge = other.latest_edge;
    endfunction

    function hdc_ref_model clone();
      hdc_ref_model copy = new(edits);
      copy.copy_from(this);
      return copy;
    endfunction

    // Take one context and the registers from a model that ran a race
    function void adopt(hdc_ref_model other, int context_index, hdc_ref_model base);
      state[context_index] = other.state[context_index];
      template_bytes[context_index] = other.template_bytes[context_index];
      in_sync[context_index] = other.in_sync[context_index];
      request[context_index] = other.request[context_index];
      requested_since_reset[context_index] = other.requested_since_reset[context_index];
      state_unknown[context_index] = other.state_unknown[context_index];
      state_set[context_index] = other.state_set[context_index];
      template_unknown[context_index] = other.template_unknown[context_index];
      edit_entry = other.edit_entry;
      edit_known = other.edit_known;
      class_valid = other.class_valid;
      skew_timeout = other.skew_timeout;
      resync_interval = other.resync_interval;
      hold_valid = other.hold_valid;
      hold_context = other.hold_context;
      staging = other.staging;
      counter_freeze = other.counter_freeze;
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] += other.counter[i] - base.counter[i];
      end
    endfunction

    function int header_length(int context_index);
      return int'(state[context_index][22:16]);
    endfunction

    function int format_class(int context_index);
      return int'(state[context_index][26:23]);
    endfunction

    // Cell rules

    function hdc_result process_cell(hdc_cell fabric_cell);
      hdc_result result = new();
      int c = fabric_cell.context_index();
      int kind = fabric_cell.kind();
      int length = fabric_cell.payload_length();
      result.context_index = c;
      result.kind = kind;
      result.plane = fabric_cell.plane;
      result.serial = fabric_cell.serial;
      result.drop = -1;
      cell_edge = fabric_cell.issue_edge;

      // Check any kind
      if (kind >= 2) begin
        return drop_cell(result, DROP_KIND);
      end
      if (hold_valid && hold_context == c[8:0]) begin
        return drop_cell(result, DROP_HELD);
      end

      // Install a refresh
      if (kind == KIND_REFRESH) begin
        bit [77:0] delta = fabric_cell.delta();
        int refresh_length = int'(delta[6:0]);
        if (refresh_length < 14 || refresh_length > 64 || refresh_length + length > 112) begin
          return drop_cell(result, DROP_LENGTH);
        end
        for (int i = 0; i < 64; i++) begin
          template_bytes[c][i] = fabric_cell.data[16 + i];
        end
        state[c] = {delta[15:11], delta[10:7], delta[6:0], fabric_cell.sequence_number() + 16'd1};
        state_unknown[c] = 0;
        state_set[c] = 1;
        template_unknown[c] = 0;
        in_sync[c] = 1;
        request[c] = 0;
        count(REFRESH_OK, stage_edge(CHECK_COUNT_CYCLE));
        for (int i = 0; i < refresh_length + length; i++) begin
          result.bytes.push_back(fabric_cell.data[16 + i]);
        end
        return result;
      end

      // Check a normal cell
      if (length > 112) begin
        return drop_cell(result, DROP_LENGTH);
      end
      if (!in_sync[c]) begin
        set_request(c);
        return drop_cell(result, DROP_STALE);
      end
      if (!state_set[c]) begin
        complain($sformatf("cell of context %0d in sync before its state was ever written", c));
      end
      if (header_length(c) < 14 || header_length(c) > 64) begin
        return drop_cell(result, DROP_LENGTH);
      end
      if (fabric_cell.sequence_number() != state[c][15:0]) begin
        in_sync[c] = 0;
        set_request(c);
        return drop_cell(result, DROP_GAP);
      end
      state[c][15:0] = fabric_cell.sequence_number() + 16'd1;
      if (!class_valid[format_class(c)]) begin
        return drop_cell(result, DROP_CLASS);
      end
      edit_header(result, fabric_cell, c);
      return result;
    endfunction

    // Report a cell that the bench should never have sent
    function void complain(string message);
      faults++;
      $display("BENCH ERROR: model: %s", message);
    endfunction

    function hdc_result drop_cell(hdc_result result, int drop);
      result.drop = drop;
      count(drop, stage_edge((drop == DROP_CLASS) ? CLASS_COUNT_CYCLE : CHECK_COUNT_CYCLE));
      return result;
    endfunction

    // Counters

    // Edge that begins a counting cycle of the cell being judged, if the bench gave its issue edge
    function longint stage_edge(int cycles);
      if (cell_edge < 0) begin
        return -1;
      end
      return cell_edge + cycles;
    endfunction

    // Take the edge of an event or a write, or the latest edge seen where the bench gives none
    function longint known_edge(longint at_edge);
      if (at_edge >= 0) begin
        return at_edge;
      end
      if (freeze_edges.size() > 0 && freeze_edges[freeze_edges.size() - 1] > latest_edge) begin
        return freeze_edges[freeze_edges.size() - 1];
      end
      return latest_edge;
    endfunction

    function bit frozen_at(longint at_edge);
      bit value = 0;
      foreach (freeze_edges[n]) begin
        if (freeze_edges[n] <= at_edge) begin
          value = freeze_values[n];
        end
      end
      return value;
    endfunction

    // Count one event whose counting cycle begins at an edge, unless that cycle is frozen or before a clear
    function void count(int index, longint at_edge);
      bit counted;
      at_edge = known_edge(at_edge);
      counted = !frozen_at(at_edge) && at_edge >= cleared_edge[index];
      if (counted) begin
        counter[index]++;
      end
      event_edge.push_back(at_edge);
      event_index.push_back(index);
      event_counted.push_back(counted);
      if (at_edge > latest_edge) begin
        latest_edge = at_edge;
      end
      while (event_edge.size() > 0 && event_edge[0] < latest_edge - EVENT_HORIZON) begin
        void'(event_edge.pop_front());
        void'(event_index.pop_front());
        void'(event_counted.pop_front());
      end
    endfunction

    // Set or clear the freeze at edge T, and judge again the events whose counting cycles begin at T or later
    function void set_freeze(bit value, longint at_edge);
      at_edge = known_edge(at_edge);
      if (value == counter_freeze) begin
        return;
      end
      counter_freeze = value;
      freeze_edges.push_back(at_edge);
      freeze_values.push_back(value);
      foreach (event_edge[n]) begin
        int index = event_index[n];
        if (event_edge[n] >= at_edge && event_edge[n] >= cleared_edge[index] && event_counted[n] == value) begin
          event_counted[n] = !value;
          if (value) begin
            counter[index]--;
          end else begin
            counter[index]++;
          end
        end
      end
    endfunction

    // Clear a counter at edge T, which keeps an unfrozen event of the cycle that ends at T and those after it
    function void clear_counter(int index, longint at_edge);
      at_edge = known_edge(at_edge);
      cleared_edge[index] = at_edge - 1;
      counter[index] = 0;
      foreach (event_edge[n]) begin
        if (event_index[n] == index && event_edge[n] >= at_edge - 1 && event_counted[n]) begin
          counter[index]++;
        end
      end
    endfunction

    function void set_request(int c);
      request[c] = 1;
      requested_since_reset[c] = 1;
    endfunction

    // Delta engine

    function bit [63:0] template_field(int c, int offset, int width);
      bit [63:0] value = 0;
      for (int i = 0; i < width; i++) begin
        value = value << 8;
        if (offset + i < 64) begin
          value[7:0] = template_bytes[c][offset + i];
        end
      end
      return value;
    endfunction

    // Sum the 16-bit words of a zeroed header holding one field, in the word alignment of a checksum field
    // A field byte at the parity of the checksum offset is the high byte of its word.
    function bit [15:0] field_sum(int offset, int width, bit [63:0] value, int checksum_offset);
      bit [15:0] sum = 0;
      for (int i = 0; i < width; i++) begin
        bit [7:0] field_byte = value[8 * (width - 1 - i) +: 8];
        if (offset + i >= 64) begin
          continue;
        end
        if ((offset + i) % 2 == checksum_offset % 2) begin
          sum = ones_add(sum, {field_byte, 8'd0});
        end else begin
          sum = ones_add(sum, {8'd0, field_byte});
        end
      end
      return sum;
    endfunction

    function void edit_header(hdc_result result, hdc_cell fabric_cell, int c);
      bit [7:0] header [64];
      bit [63:0] old_value [MAX_EDITS];
      bit [63:0] new_value [MAX_EDITS];
      bit written [MAX_EDITS];
      bit covered [MAX_EDITS];
      bit [77:0] delta = fabric_cell.delta();
      int position = 0;
      int k = format_class(c);
      int length = header_length(c);

      header = template_bytes[c];
      for (int lane = 0; lane < 4; lane++) begin
        if (template_unknown[c][lane] && 16 * lane < length) begin
          complain($sformatf("context %0d sends template lane %0d of unknown value", c, lane));
        end
      end

      // Compute each field from the original template
      for (int i = 0; i < edits; i++) begin
        bit [19:0] entry = edit_entry[k][i];
        int kind = int'(entry[2:0]);
        int width = int'(entry[4:3]) + 1;
        int offset = int'(entry[10:5]);
        bit [63:0] mask = (64'd1 << (8 * width)) - 1;
        bit [63:0] value = 0;
        old_value[i] = template_field(c, offset, width);
        written[i] = 0;
        case (kind)
          EDIT_INCREMENT: begin
            value = (old_value[i] + delta_bits(delta, position, 8)) & mask;
            position += 8;
            written[i] = 1;
          end
          EDIT_LENGTH: begin
            longint total = longint'(length) + longint'(fabric_cell.payload_length()) +
                            longint'($signed(entry[19:12]));
            value = 64'(total) & mask;
            written[i] = 1;
          end
          EDIT_REPLACE: begin
            value = delta_bits(delta, position, 8 * width) & mask;
            position += 8 * width;
            written[i] = 1;
          end
          default: begin
          end
        endcase
        new_value[i] = value;
        covered[i] = written[i] && entry[11];
      end

      // Write fields in table order, checksums included
      for (int i = 0; i < edits; i++) begin
        bit [19:0] entry = edit_entry[k][i];
        int kind = int'(entry[2:0]);
        int width = int'(entry[4:3]) + 1;
        int offset = int'(entry[10:5]);
        if (!edit_known[k][i]) begin
          complain($sformatf("class %0d edit %0d used before it was written", k, i));
        end
        if (kind == EDIT_CHECKSUM) begin
          bit [15:0] checksum = 16'(template_field(c, offset, 2));
          bit [15:0] adjust = 0;
          for (int j = 0; j < edits; j++) begin
            bit [19:0] covered_entry = edit_entry[k][j];
            int covered_width = int'(covered_entry[4:3]) + 1;
            int covered_offset = int'(covered_entry[10:5]);
            if (covered[j]) begin
              adjust = ones_add(adjust, ~field_sum(covered_offset, covered_width, old_value[j], offset));
              adjust = ones_add(adjust, field_sum(covered_offset, covered_width, new_value[j], offset));
            end
          end
          checksum = ~ones_add(~checksum, adjust);
          new_value[i] = {48'd0, checksum};
          width = 2;
          written[i] = 1;
        end
        if (written[i]) begin
          for (int b = 0; b < width; b++) begin
            if (offset + b < 64) begin
              header[offset + b] = new_value[i][8 * (width - 1 - b) +: 8];
            end
          end
        end
      end

      for (int i = 0; i < length; i++) begin
        result.bytes.push_back(header[i]);
      end
      for (int i = 0; i < fabric_cell.payload_length(); i++) begin
        result.bytes.push_back(fabric_cell.data[16 + i]);
      end
    endfunction

    function bit [63:0] delta_bits(bit [77:0] delta, int position, int count);
      bit [63:0] value = 0;
      for (int b = 0; b < count; b++) begin
        if (position + b < 78) begin
          value[b] = delta[position + b];
        end
      end
      return value;
    endfunction

    // Register access

    function bit mapped(bit [15:0] address);
      if (address <= ADDR_COUNTER_FREEZE + 3) begin
        return 1;
      end
      if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 4 * COUNTERS) begin
        return 1;
      end
      if (address >= ADDR_STATE && address < ADDR_STATE + 4 * CONTEXTS) begin
        return 1;
      end
      if (address >= ADDR_EDIT && address < ADDR_EDIT + 32 * CLASSES) begin
        return 1;
      end
      return address >= ADDR_TEMPLATE;
    endfunction

    function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobes);
      bit [31:0] value = old_value;
      for (int b = 0; b < 4; b++) begin
        if (strobes[b]) begin
          value[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      return value;
    endfunction

    function bit held(int c);
      return hold_valid && hold_context == c[8:0];
    endfunction

    function bit [1:0] write(bit [15:0] address, bit [31:0] data, bit [3:0] strobes);
      address[1:0] = 0;
      if (!mapped(address)) begin
        return RESP_DECERR;
      end

      // Write a control register
      case (address)
        ADDR_SKEW_TIMEOUT: skew_timeout = 8'(merge({24'd0, skew_timeout}, data, strobes));
        ADDR_RESYNC_INTERVAL: resync_interval = 16'(merge({16'd0, resync_interval}, data, strobes));
        ADDR_CLASS_VALID: class_valid = 16'(merge({16'd0, class_valid}, data, strobes));
        ADDR_HOLD: write_hold(merge({hold_valid, 22'd0, hold_context}, data, strobes));
        ADDR_COUNTER_FREEZE: begin
          bit [31:0] value = merge({31'd0, counter_freeze}, data, strobes);
          set_freeze(value[0], effect_edge);
        end
        default: begin
        end
      endcase

      // Clear a counter
      if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 4 * COUNTERS && strobes != 0) begin
        clear_counter((address - ADDR_COUNTER) / 4, effect_edge);
      end

      // Write a state word, only while the context is held
      if (address >= ADDR_STATE && address < ADDR_STATE + 4 * CONTEXTS) begin
        int c = (address - ADDR_STATE) / 4;
        if (!held(c)) begin
          return RESP_SLVERR;
        end
        state[c] = merge(state[c], data, strobes);
        if (strobes == 4'hF) begin
          state_unknown[c] = 0;
          state_set[c] = 1;
        end
      end

      // Write an edit entry
      if (address >= ADDR_EDIT && address < ADDR_EDIT + 32 * CLASSES) begin
        int k = (address - ADDR_EDIT) / 32;
        int e = ((address - ADDR_EDIT) % 32) / 4;
        if (e < edits) begin
          edit_entry[k][e] = 20'(merge({12'd0, edit_entry[k][e]}, data, strobes));
          if (strobes == 4'hF) begin
            edit_known[k][e] = 1;
          end
        end
      end

      // Stage a template word, and commit the lane on word 3 while the context is held
      if (address >= ADDR_TEMPLATE) begin
        int c = (address - ADDR_TEMPLATE) / 64;
        int lane = ((address - ADDR_TEMPLATE) % 64) / 16;
        int word = ((address - ADDR_TEMPLATE) % 16) / 4;
        staging[word] = merge(staging[word], data, strobes);
        if (word == 3 && !held(c)) begin
          return RESP_SLVERR;
        end
        if (word == 3) begin
          for (int w = 0; w < 4; w++) begin
            for (int b = 0; b < 4; b++) begin
              template_bytes[c][16 * lane + 4 * w + b] = staging[w][8 * b +: 8];
            end
          end
          template_unknown[c][lane] = 0;
        end
      end
      return RESP_OKAY;
    endfunction

    // Setting the hold takes its context out of sync, and a release puts the held context back in sync
    function void write_hold(bit [31:0] value);
      if (!hold_valid && !value[31]) begin
        return;
      end
      if (hold_valid && !value[31]) begin
        in_sync[hold_context] = 1;
        request[hold_context] = 0;
      end
      if (value[31]) begin
        in_sync[value[8:0]] = 0;
      end
      hold_valid = value[31];
      hold_context = value[8:0];
    endfunction

    function bit [1:0] read(bit [15:0] address, output bit [31:0] data, output bit known);
      data = 0;
      known = 1;
      address[1:0] = 0;
      if (!mapped(address)) begin
        return RESP_DECERR;
      end
      case (address)
        ADDR_ID: data = ID_VALUE;
        ADDR_PARAMS: data = edits;
        ADDR_SKEW_TIMEOUT: data = {24'd0, skew_timeout};
        ADDR_RESYNC_INTERVAL: data = {16'd0, resync_interval};
        ADDR_CLASS_VALID: data = {16'd0, class_valid};
        ADDR_HOLD: data = {hold_valid, 22'd0, hold_context};
        ADDR_COUNTER_FREEZE: data = {31'd0, counter_freeze};
        default: begin
        end
      endcase
      if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 4 * COUNTERS) begin
        data = counter[(address - ADDR_COUNTER) / 4];
      end
      if (address >= ADDR_STATE && address < ADDR_STATE + 4 * CONTEXTS) begin
        int c = (address - ADDR_STATE) / 4;
        data = state[c];
        known = !state_unknown[c];
      end
      if (address >= ADDR_EDIT && address < ADDR_EDIT + 32 * CLASSES) begin
        int k = (address - ADDR_EDIT) / 32;
        int e = ((address - ADDR_EDIT) % 32) / 4;
        if (e < edits) begin
          data = {12'd0, edit_entry[k][e]};
          known = edit_known[k][e];
        end
      end
      if (address >= ADDR_TEMPLATE) begin
        int c = (address - ADDR_TEMPLATE) / 64;
        int lane = ((address - ADDR_TEMPLATE) % 64) / 16;
        int word = ((address - ADDR_TEMPLATE) % 16) / 4;
        for (int b = 0; b < 4; b++) begin
          data[8 * b +: 8] = template_bytes[c][16 * lane + 4 * word + b];
        end
        known = !template_unknown[c][lane];
      end
      return RESP_OKAY;
    endfunction
  endclass

endpackage
