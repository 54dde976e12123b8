--- a/tb/barbet_hdc_tb.sv
+++ b/tb/barbet_hdc_tb.sv
@@ -163,6 +163,7 @@
   longint plane_beat0_edge [4] = '{default: 0};
   int plane_beat0_serial [4] = '{default: 0};
   longint plane_beats_accepted [4] = '{default: 0};
+  longint framing_found_edge [4] = '{default: -1};
 
   // Issue order and scoreboard
   bit auto_process = 1;
@@ -201,6 +202,8 @@
   int egress_discards = 0;
   longint egress_first_beats = 0;
   longint egress_last_first_edge = -1;
+  longint egress_last_edge = -1;
+  bit egress_fields_reset = 0;
   bit egress_previous_stalled = 0;
   logic [1023:0] egress_previous_data = '0;
   logic [8:0] egress_previous_side = '0;
@@ -212,6 +215,7 @@
   bit auto_refresh = 0;
   int auto_refresh_plane = 0;
   longint resync_last_accept = -1;
+  longint resync_accept_edge = -1;
   bit resync_waiting_rise = 0;
   int resync_previous_pass = -1;
   int resync_previous_context = -1;
@@ -234,6 +238,7 @@
   bit axi_random_timing = 0;
   longint write_valid_edge = -1;
   int cut_writes_late = 0;
+  int response_wait = -1;
 
   // Background feed
   bit feed_running = 0;
@@ -586,6 +591,11 @@
     if (discard_pending[p] || in_effect || rst_core_n !== 1'b1) begin
       fabric_cell.discarded = 1;
     end
+
+    // Note the beat that shows a framing error, an early last or none on the eighth
+    if ((fabric_cell.framing == 8 && index == 7) || index + 1 == fabric_cell.framing) begin
+      framing_found_edge[p] = e;
+    end
     if (index + 1 < cell_beats(fabric_cell)) begin
       plane_beat[p] = index + 1;
       return;
@@ -601,7 +611,7 @@
     end
     if (fabric_cell.framing != 0) begin
       if (model != null) begin
-        model.counter[DROP_FRAMING0 + p]++;
+        model.count(DROP_FRAMING0 + p, framing_found_edge[p]);
       end
       return;
     end
@@ -689,6 +699,10 @@
     hdc_result result;
     int c = fabric_cell.context_index();
     bit had_request = model.request[c];
+
+    // Take the earliest issue cycle that the ports allow, the pick being registered after the head delay
+    fabric_cell.issue_edge = ((edge_count > fabric_cell.arrival_edge) ? edge_count : fabric_cell.arrival_edge) +
+                             HEAD_DELAY + 1;
     if (race_active && c == race_context) begin
       race_cells.push_back(fabric_cell);
       return;
@@ -768,6 +782,18 @@
     egress_previous_data = egress_data;
     egress_previous_side = {egress_first, egress_last, egress_empty};
 
+    // Check that the beat fields stay 0 from a core reset to the first beat after it
+    if (in_effect) begin
+      egress_fields_reset = 1;
+    end else if (egress_valid === 1'b1) begin
+      egress_fields_reset = 0;
+    end
+    if (judge_reset_edges && egress_fields_reset && {egress_first, egress_last, egress_empty} !== 9'd0) begin
+      fail_once("egress fields after reset",
+                $sformatf("egress_first %b, egress_last %b, egress_empty %0d after rst_core_n, before the first beat",
+                          egress_first, egress_last, egress_empty));
+    end
+
     if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
       egress_beat(e);
     end
@@ -830,8 +856,9 @@
         bytes.push_back(egress_bytes[i]);
       end
       if (model != null) begin
-        model.counter[CELLS_OUT]++;
+        model.count(CELLS_OUT, e);
       end
+      egress_last_edge = e;
       deliver(bytes);
     end
   endfunction
@@ -1010,7 +1037,7 @@
     int c = int'(resync_data[8:0]);
     int pass = int'(resync_data[15:9]);
     if (model != null) begin
-      model.counter[RESYNC_SENT]++;
+      model.count(RESYNC_SENT, e);
       if (!model.requested_since_reset[c] && !(race_active && c == race_context)) begin
         fail($sformatf("resync request for context %0d, which no cell asked for", c));
       end
@@ -1039,7 +1066,11 @@
   endfunction
 
   function automatic void resync_drive();
-    resync_ready <= !resync_hold && port_rng.chance(resync_ready_percent);
+    bit ready = !resync_hold && port_rng.chance(resync_ready_percent);
+    if (edge_count + 1 == resync_accept_edge) begin
+      ready = 1;
+    end
+    resync_ready <= ready;
   endfunction
 
   // AXI monitor
@@ -1148,6 +1179,9 @@
       data_at = axi_rng.chance(50) ? 0 : axi_rng.range(0, 3);
       response_at = axi_rng.chance(60) ? 0 : axi_rng.range(1, 3);
     end
+    if (response_wait >= 0) begin
+      response_at = response_wait;
+    end
 
     // Send address and data
     while (!(address_done && data_done)) begin
@@ -1224,6 +1258,9 @@
     if (axi_random_timing) begin
       response_at = axi_rng.chance(60) ? 0 : axi_rng.range(1, 3);
     end
+    if (response_wait >= 0) begin
+      response_at = response_wait;
+    end
 
     // Send the address
     drive_phase();
@@ -1292,6 +1329,7 @@
   bit [3:0] write_job_strobes;
   bit [1:0] write_job_response;
   bit write_job_done;
+  longint write_job_valid_edge = -1;
   bit read_job = 0;
   bit [15:0] read_job_address;
   bit [31:0] read_job_data;
@@ -1302,6 +1340,7 @@
     forever begin
       wait (write_job);
       serve_write(write_job_address, write_job_data, write_job_strobes, write_job_response, write_job_done);
+      write_job_valid_edge = write_valid_edge;
       write_job = 0;
     end
   end
@@ -1349,6 +1388,15 @@
 
   // Register access checked against the model
 
+  // Edge T at which the last write acted in the core, one clk_axi cycle before axi_bvalid rose and so two
+  // before the edge that first sampled it high
+  function automatic longint write_effect_edge(bit done);
+    if (!done || write_job_valid_edge < 0) begin
+      return edge_count;
+    end
+    return write_job_valid_edge - 4;
+  endfunction
+
   task automatic reg_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobes = 4'hF);
     bit [1:0] response;
     bit done;
@@ -1358,7 +1406,9 @@
       interval_floor = (written[15:0] < model.resync_interval) ? written[15:0] : model.resync_interval;
     end
     axi_write_raw(address, data, strobes, response, done);
+    model.effect_edge = write_effect_edge(done);
     predicted = model.write(address, data, strobes);
+    model.effect_edge = -1;
     interval_floor = model.resync_interval;
     if (!done) begin
       fail($sformatf("write of 0x%04x did not complete", address));
@@ -1412,6 +1462,15 @@
     end
   endtask
 
+  // Read COUNTER_FREEZE and require a value
+  task automatic freeze_expect(bit wanted, string what);
+    bit [31:0] data;
+    reg_read(ADDR_COUNTER_FREEZE, data);
+    if (data != {31'd0, wanted}) begin
+      fail($sformatf("%s: COUNTER_FREEZE reads 0x%08x, expected %0d", what, data, wanted));
+    end
+  endtask
+
   // Waits
 
   task automatic wait_core(int cycles);
@@ -2486,13 +2545,14 @@
   endtask
 
   task automatic register_checks();
-    bit [15:0] unmapped [7] = '{16'h0018, 16'h00FC, 16'h0134, 16'h1800, 16'h1FFC, 16'h2200, 16'h7FFC};
+    bit [15:0] unmapped [7] = '{16'h001C, 16'h00FC, 16'h0134, 16'h1800, 16'h1FFC, 16'h2200, 16'h7FFC};
 
     // Reset values
     reg_check(ADDR_SKEW_TIMEOUT);
     reg_check(ADDR_RESYNC_INTERVAL);
     reg_check(ADDR_CLASS_VALID);
     reg_check(ADDR_HOLD);
+    freeze_expect(0, "reset value");
     for (int i = 0; i < COUNTERS; i++) begin
       reg_check(ADDR_COUNTER + 16'(4 * i));
     end
@@ -2515,6 +2575,20 @@
     reg_check(ADDR_CLASS_VALID);
     reg_write(ADDR_CLASS_VALID, 32'h0);
 
+    // Counter freeze, bit 0 alone and taken only with the byte 0 strobe
+    reg_write(ADDR_COUNTER_FREEZE, 32'hFFFF_FFFF, 4'b1110);
+    freeze_expect(0, "ones written without the byte 0 strobe");
+    reg_write(ADDR_COUNTER_FREEZE, 32'hFFFF_FFFF);
+    freeze_expect(1, "ones written");
+    reg_write(ADDR_COUNTER_FREEZE, 32'h0, 4'b1110);
+    freeze_expect(1, "zero written without the byte 0 strobe");
+    reg_write(ADDR_COUNTER_FREEZE + 16'd3, 32'hFFFF_FFFE, 4'b0001);
+    freeze_expect(0, "zero written to bit 0 at address 0x001B");
+    reg_write(ADDR_COUNTER_FREEZE + 16'd1, 32'h0000_0001, 4'b0001);
+    reg_check(ADDR_COUNTER_FREEZE + 16'd2);
+    reg_write(ADDR_COUNTER_FREEZE, 32'h0, 4'b0001);
+    freeze_expect(0, "register map left unfrozen");
+
     // Unmapped addresses
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], rng.next());
@@ -2529,12 +2603,13 @@
     reg_write(ADDR_EDIT + 16'(32 * 5), 32'hFFFF_FFFF);
     reg_check(ADDR_EDIT + 16'(32 * 5));
 
-    // Every entry of every class, with each bit written as 1 and as 0
-    for (int pass = 0; pass < 2; pass++) begin
+    // Every entry of every class, with each bit written as 1 and as 0, then with alternate bytes strobed
+    for (int pass = 0; pass < 4; pass++) begin
+      bit [3:0] strobes = (pass < 2) ? 4'hF : (pass == 2) ? 4'b0101 : 4'b1010;
       for (int k = 0; k < CLASSES; k++) begin
         for (int e = 0; e < edits; e++) begin
           bit [31:0] pattern = {12'hABC, 4'(k), 4'(e), 4'(k + e), 8'h5A};
-          reg_write(ADDR_EDIT + 16'(32 * k + 4 * e), pass == 0 ? pattern : ~pattern);
+          reg_write(ADDR_EDIT + 16'(32 * k + 4 * e), (pass % 2 == 0) ? pattern : ~pattern, strobes);
         end
       end
       for (int k = 0; k < CLASSES; k++) begin
@@ -4292,6 +4367,629 @@
     note("no control output unknown after the resets");
   endtask
 
+  // Counter freeze
+
+  localparam int FREEZE_SLACK = 64;
+  int freeze_out_context = 500;
+  int freeze_refresh_context = 501;
+  int freeze_class_context = 502;
+  bit [31:0] snapshot [COUNTERS];
+
+  // Choose between two texts, which a conditional operator would pad to one width
+  function automatic string text_if(bit condition, string chosen, string other);
+    if (condition) begin
+      return chosen;
+    end
+    return other;
+  endfunction
+
+  // Write COUNTER_FREEZE and give the edge T at which the write acted
+  task automatic freeze_write(bit [31:0] data, bit [3:0] strobes, output longint acted);
+    reg_write(ADDR_COUNTER_FREEZE, data, strobes);
+    acted = write_effect_edge(1);
+  endtask
+
+  // Read every counter without judging it
+  task automatic take_snapshot(string where);
+    for (int i = 0; i < COUNTERS; i++) begin
+      bit [1:0] response;
+      bit done;
+      axi_read_raw(ADDR_COUNTER + 16'(4 * i), snapshot[i], response, done);
+      if (!done || response != RESP_OKAY) begin
+        fail($sformatf("%s: counter %s not read", where, counter_name(i)));
+      end
+    end
+  endtask
+
+  // Require each counter to read as it was frozen
+  function automatic void compare_snapshot(bit [31:0] wanted [COUNTERS], string where);
+    for (int i = 0; i < COUNTERS; i++) begin
+      if (snapshot[i] != wanted[i]) begin
+        fail($sformatf("%s: %s reads %0d while frozen, expected %0d", where, counter_name(i), snapshot[i],
+                       wanted[i]));
+      end
+    end
+  endfunction
+
+  function automatic bit exactly_timed(int index);
+    return index == CELLS_OUT || index == RESYNC_SENT || index >= DROP_FRAMING0;
+  endfunction
+
+  // Take counters read while frozen into the model. The counters that the ports time exactly must agree
+  // with it. A pipeline counter may differ by the events that the model placed within FREEZE_SLACK edges
+  // of T, because the bench takes their issue cycles as the earliest that the ports allow.
+  function automatic void adopt_frozen(bit [31:0] values [COUNTERS], longint acted, string where);
+    for (int i = 0; i < COUNTERS; i++) begin
+      longint difference = longint'(values[i]) - longint'(model.counter[i]);
+      int near = 0;
+      foreach (model.event_edge[n]) begin
+        if (model.event_index[n] == i && model.event_edge[n] >= acted - FREEZE_SLACK &&
+            model.event_edge[n] < acted + FREEZE_SLACK) begin
+          near++;
+        end
+      end
+      if (exactly_timed(i) && difference != 0) begin
+        fail($sformatf("%s: %s froze at %0d, the model at %0d", where, counter_name(i), values[i],
+                       model.counter[i]));
+      end else if (difference > near || -difference > near) begin
+        fail($sformatf("%s: %s froze at %0d, the model at %0d with %0d events near the freeze", where,
+                       counter_name(i), values[i], model.counter[i], near));
+      end
+      model.counter[i] = values[i];
+    end
+  endfunction
+
+  // Freeze in mid-traffic, read the same set twice while events are lost, clear some, drain, and count again
+  task automatic freeze_in_traffic(int contexts [$]);
+    bit [31:0] first [COUNTERS];
+    int cleared [3] = '{CELLS_OUT, DROP_GAP, DROP_FRAMING0 + 2};
+    longint acted;
+    longint first_beats;
+    int errors_before = errors;
+    auto_refresh = 1;
+    resync_ready_percent = 60;
+    for (int p = 0; p < 4; p++) begin
+      plane_percent[p] = 60;
+    end
+    for (int i = 0; i < 500; i++) begin
+      random_cell(contexts, rng.below(4));
+    end
+    wait_core(300);
+    freeze_write(1, 4'hF, acted);
+    note($sformatf("counters frozen at edge %0d in traffic", acted));
+    take_snapshot("frozen");
+    first = snapshot;
+    first_beats = egress_first_beats;
+    wait_core(300);
+    take_snapshot("frozen, read again");
+    compare_snapshot(first, "frozen, read again");
+    if (egress_first_beats == first_beats) begin
+      fail("freeze in traffic: no cell left while frozen, so no event was lost");
+    end
+
+    // Clear three counters while frozen
+    foreach (cleared[i]) begin
+      bit [31:0] data;
+      reg_write(ADDR_COUNTER + 16'(4 * cleared[i]), 32'h0, 4'b0100);
+      first[cleared[i]] = 0;
+      reg_read(ADDR_COUNTER + 16'(4 * cleared[i]), data);
+      if (data != 0) begin
+        fail($sformatf("freeze in traffic: %s reads %0d after a clear while frozen", counter_name(cleared[i]),
+                       data));
+      end
+    end
+    wait_drain("frozen traffic", 40000);
+    check_requests("frozen traffic");
+    wait_drain("answers while frozen");
+    take_snapshot("frozen after the traffic");
+    compare_snapshot(first, "frozen after the traffic");
+    note($sformatf("%0d cells left while frozen", egress_first_beats - first_beats));
+    adopt_frozen(snapshot, acted, "freeze in traffic");
+
+    // Count again
+    freeze_write(0, 4'h1, acted);
+    for (int i = 0; i < 200; i++) begin
+      random_cell(contexts, rng.below(4));
+    end
+    wait_drain("traffic after the freeze", 40000);
+    check_requests("traffic after the freeze");
+    wait_drain("answers after the freeze");
+    check_counters("counting again after the freeze");
+    if (model.counter[CELLS_OUT] == 0) begin
+      fail("freeze in traffic: CELLS_OUT did not count after the freeze ended");
+    end
+    for (int p = 0; p < 4; p++) begin
+      plane_percent[p] = 100;
+    end
+    resync_ready_percent = 100;
+    directed_done("freeze_in_traffic", errors_before);
+  endtask
+
+  // Wait for a condition of the ports, with a limit
+  task automatic wait_until_presented(bit resync, string what);
+    longint start = edge_count;
+    while (((resync ? resync_valid : egress_valid) !== 1'b1) && edge_count - start < 2000) begin
+      wait_core(1);
+    end
+    if ((resync ? resync_valid : egress_valid) !== 1'b1) begin
+      fail($sformatf("%s: nothing presented to hold", what));
+    end
+  endtask
+
+  // One COUNTER_FREEZE write against one event, placed at a distance from T. The ports place the edge that
+  // begins the event's counting cycle between lo and hi: exactly for CELLS_OUT, RESYNC_SENT and the framing
+  // counters, from the first egress beat (I+8) for REFRESH_OK, and within two edges for DROP_KIND and
+  // DROP_CLASS, whose issue cycle depends on the slot phase.
+  task automatic freeze_trial(int index, bit value, int distance, inout string seen);
+    bit [31:0] count_before;
+    bit [31:0] count_after;
+    bit [1:0] response;
+    bit done;
+    longint acted;
+    longint target = -1;
+    longint lo;
+    longint hi;
+    int pause = 1;
+    int lead = 0;
+    int plane = (index >= DROP_FRAMING0) ? index - DROP_FRAMING0 : 2;
+    int count;
+    hdc_cell fabric_cell = null;
+    string what = $sformatf("%s %s, event %0d edges from T", counter_name(index),
+                            text_if(value, "freeze", "unfreeze"), distance);
+
+    // Start idle in the other state
+    if (model.counter_freeze == value) begin
+      freeze_write(!value, 4'hF, acted);
+    end
+    reg_read(ADDR_COUNTER + 16'(4 * index), count_before);
+
+    // Hold the event ready
+    if (index == CELLS_OUT) begin
+      egress_hold_low = 1;
+      send(0, normal_cell(freeze_out_context, 8));
+      wait_until_presented(0, what);
+      wait_core(2);
+    end else if (index == RESYNC_SENT) begin
+      wait_until_presented(1, what);
+      wait_core(2);
+    end else if (index < DROP_FRAMING0) begin
+      int base = (index == DROP_CLASS) ? 12 : 8;
+      lead = (base + 2 - distance) / 2;
+      pause = distance - base + 2 * lead;
+      case (index)
+        REFRESH_OK: fabric_cell = refresh_cell(freeze_refresh_context);
+        DROP_KIND: fabric_cell = new_cell(2, freeze_refresh_context, 0, 0, random_delta());
+        default: fabric_cell = normal_cell(freeze_class_context);
+      endcase
+    end else begin
+      pause = distance + 5;
+      fabric_cell = normal_cell(freeze_out_context);
+      fabric_cell.framing = 1;
+      fabric_sequence[freeze_out_context]--;
+    end
+
+    // Place the event and start the write, whose handshake is two edges after this clk_axi edge
+    @(posedge clk_axi);
+    drive_phase();
+    if (index == CELLS_OUT) begin
+      target = edge_count + 5 + distance;
+      egress_accept_edge = target;
+    end else if (index == RESYNC_SENT) begin
+      target = edge_count + 5 + distance;
+      resync_accept_edge = target;
+    end else begin
+      plane_pause[plane] = pause;
+      send(plane, fabric_cell);
+      target = edge_count + pause;
+      repeat (lead) @(posedge clk_axi);
+      drive_phase();
+    end
+    freeze_write(value, 4'hF, acted);
+    while (edge_count <= target) begin
+      wait_core(1);
+    end
+    egress_hold_low = 0;
+    egress_accept_edge = -1;
+    resync_accept_edge = -1;
+    wait_drain("freeze trial");
+
+    // Find the counting cycle from the ports
+    case (index)
+      CELLS_OUT: begin
+        lo = egress_last_edge;
+        hi = lo;
+      end
+      RESYNC_SENT: begin
+        lo = resync_last_accept;
+        hi = lo;
+      end
+      REFRESH_OK: begin
+        expect_outcome(fabric_cell, "sent", what);
+        lo = egress_last_first_edge - 5;
+        hi = lo;
+        if (lo - fabric_cell.arrival_edge != 6 && lo - fabric_cell.arrival_edge != 7) begin
+          fail($sformatf("%s: first egress beat %0d edges after the eighth beat, not 11 or 12", what,
+                         egress_last_first_edge - fabric_cell.arrival_edge));
+        end
+      end
+      DROP_KIND: begin
+        expect_outcome(fabric_cell, "dropped as DROP_KIND", what);
+        lo = fabric_cell.arrival_edge + HEAD_DELAY + 1 + CHECK_COUNT_CYCLE;
+        hi = lo + 1;
+      end
+      DROP_CLASS: begin
+        expect_outcome(fabric_cell, "dropped as DROP_CLASS", what);
+        lo = fabric_cell.arrival_edge + HEAD_DELAY + 1 + CLASS_COUNT_CYCLE;
+        hi = lo + 1;
+      end
+      default: begin
+        lo = framing_found_edge[plane];
+        hi = lo;
+      end
+    endcase
+    if (exactly_timed(index) && lo != target) begin
+      fail($sformatf("%s: event at edge %0d, placed for edge %0d", what, lo, target));
+    end
+
+    // Counted when its cycle begins before T under a freeze, and at T or later under an unfreeze
+    axi_read_raw(ADDR_COUNTER + 16'(4 * index), count_after, response, done);
+    count = int'(count_after - count_before);
+    if (!done || response != RESP_OKAY) begin
+      fail($sformatf("%s: counter not read", what));
+    end else if (count != 0 && count != 1) begin
+      fail($sformatf("%s: counter moved by %0d", what, count));
+    end else if (hi < acted && count != int'(value)) begin
+      fail($sformatf("%s: event at edge %0d before T at %0d was %s", what, hi, acted,
+                     text_if(count != 0, "counted", "lost")));
+    end else if (lo >= acted && count != int'(!value)) begin
+      fail($sformatf("%s: event at edge %0d, T at %0d, was %s", what, lo, acted,
+                     text_if(count != 0, "counted", "lost")));
+    end
+    if (exactly_timed(index) && count_after != model.counter[index]) begin
+      fail($sformatf("%s: counter reads %0d, the model %0d", what, count_after, model.counter[index]));
+    end
+    model.counter[index] = count_after;
+    seen = {seen, $sformatf(" %0d%s:%0d", lo - acted, text_if(lo == hi, "", "+"), count)};
+    freeze_expect(value, what);
+  endtask
+
+  // Sweep each kind of event across the edge of a freeze and of an unfreeze
+  task automatic freeze_edges(int stale [$]);
+    int kinds [6] = '{CELLS_OUT, RESYNC_SENT, DROP_FRAMING0 + 3, REFRESH_OK, DROP_KIND, DROP_CLASS};
+    int errors_before = errors;
+    longint acted;
+    reg_write(ADDR_CLASS_VALID, 32'h7FFF);
+    reg_write(ADDR_RESYNC_INTERVAL, 8);
+    auto_refresh = 0;
+    resync_hold = 1;
+    foreach (stale[i]) begin
+      send(i % 4, normal_cell(stale[i]));
+    end
+    wait_drain("stale contexts");
+    foreach (kinds[k]) begin
+      for (int value = 1; value >= 0; value--) begin
+        string seen = "";
+        int low = exactly_timed(kinds[k]) ? -4 : -5;
+        int high = exactly_timed(kinds[k]) ? 4 : 5;
+        for (int distance = low; distance <= high; distance++) begin
+          freeze_trial(kinds[k], value[0], distance, seen);
+        end
+        note($sformatf("%s across %s, edge from T and count:%s", counter_name(kinds[k]),
+                       text_if(value[0], "a freeze", "an unfreeze"), seen));
+      end
+    end
+
+    // Answer the stale contexts
+    freeze_write(0, 4'hF, acted);
+    resync_hold = 0;
+    foreach (stale[i]) begin
+      send(i % 4, refresh_cell(stale[i]));
+    end
+    wait_drain("stale contexts answered");
+    reg_write(ADDR_CLASS_VALID, 32'hFFFF);
+    reg_write(ADDR_RESYNC_INTERVAL, 64);
+    wait_drain("requests answered");
+    check_counters("freeze edges");
+    directed_done("freeze_edges", errors_before);
+  endtask
+
+  // A clear against a CELLS_OUT event in each cycle around the clear, frozen and not
+  task automatic clear_against_freeze();
+    int errors_before = errors;
+    longint acted;
+    string text [2] = '{"", ""};
+    for (int frozen = 0; frozen < 2; frozen++) begin
+      for (int distance = -2; distance <= 2; distance++) begin
+        bit [31:0] data;
+        bit [31:0] wanted = (!frozen && distance >= 0) ? 1 : 0;
+        longint target;
+
+        // Give the counter a value to clear
+        if (model.counter_freeze) begin
+          freeze_write(0, 4'hF, acted);
+        end
+        send(1, normal_cell(freeze_out_context, 8));
+        wait_drain("clear setup");
+        if (frozen) begin
+          freeze_write(1, 4'hF, acted);
+        end
+        egress_hold_low = 1;
+        send(0, normal_cell(freeze_out_context, 8));
+        wait_until_presented(0, "clear against freeze");
+        wait_core(2);
+
+        // The cycle of the clear ends at T, five edges after the edge that now starts the write
+        @(posedge clk_axi);
+        drive_phase();
+        target = edge_count + 4 + distance;
+        egress_accept_edge = target;
+        reg_write(ADDR_COUNTER + 16'(4 * CELLS_OUT), 32'h0, 4'b1000);
+        acted = write_effect_edge(1);
+        while (edge_count <= target) begin
+          wait_core(1);
+        end
+        egress_hold_low = 0;
+        egress_accept_edge = -1;
+        wait_drain("clear against freeze");
+        if (egress_last_edge != target) begin
+          fail($sformatf("clear against freeze: last beat at edge %0d, placed for %0d", egress_last_edge, target));
+        end
+        reg_read(ADDR_COUNTER + 16'(4 * CELLS_OUT), data);
+        if (data != wanted) begin
+          fail($sformatf("clear %s with a cell %0d edges from T-1: CELLS_OUT reads %0d, expected %0d",
+                         text_if(frozen[0], "while frozen", "unfrozen"), egress_last_edge - (acted - 1), data,
+                         wanted));
+        end
+        text[frozen] = {text[frozen], $sformatf(" %0d:%0d", egress_last_edge - (acted - 1), data)};
+      end
+    end
+    freeze_write(0, 4'hF, acted);
+    note($sformatf("CELLS_OUT after a clear, by edge of the last beat from the cycle of the clear: unfrozen%s, frozen%s",
+                   text[0], text[1]));
+    directed_done("clear_against_freeze", errors_before);
+  endtask
+
+  // Cut an access in flight and another held behind it with rst_core_n, and take the first response only
+  // after the reset has ended. Each ends with one SLVERR and the held one is not performed after the reset,
+  // so a held freeze write leaves COUNTER_FREEZE clear.
+  task automatic held_access_cut(bit held_write);
+    bit [31:0] first_data;
+    bit [31:0] held_data;
+    bit [1:0] first_response;
+    bit [1:0] held_response;
+    bit first_done;
+    bit held_done;
+    string what = text_if(held_write, "freeze write held behind a read", "freeze read held behind a write");
+
+    // Serve the other kind last, so that the held kind waits its turn
+    if (held_write) begin
+      reg_write(ADDR_SKEW_TIMEOUT, 32'd16);
+    end else begin
+      reg_check(ADDR_ID);
+    end
+    response_wait = 8;
+    @(posedge clk_axi);
+    fork
+      if (held_write) begin
+        axi_read_raw(ADDR_ID, first_data, first_response, first_done);
+      end else begin
+        axi_write_raw(ADDR_SKEW_TIMEOUT, 32'd16, 4'hF, first_response, first_done);
+      end
+      if (held_write) begin
+        axi_write_raw(ADDR_COUNTER_FREEZE, 32'h1, 4'hF, held_response, held_done);
+      end else begin
+        axi_read_raw(ADDR_COUNTER_FREEZE, held_data, held_response, held_done);
+      end
+      begin
+        @(posedge clk_axi);
+        drive_phase();
+        rst_core_n = 1'b0;
+        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
+        drive_phase();
+        rst_core_n = 1'b1;
+      end
+    join
+    response_wait = -1;
+    if (!first_done || first_response != RESP_SLVERR) begin
+      fail($sformatf("%s: the access in flight ended with response %0d, expected SLVERR", what, first_response));
+    end
+    if (!held_done || held_response != RESP_SLVERR) begin
+      fail($sformatf("%s: the held access ended with response %0d, expected SLVERR", what, held_response));
+    end
+    reg_check(ADDR_ID);
+    freeze_expect(0, what);
+    reg_check(ADDR_SKEW_TIMEOUT);
+    note($sformatf("%s, both cut by rst_core_n and answered after it", what));
+  endtask
+
+  // rst_axi_n keeps the freeze and rst_core_n clears it, in mid-traffic and in each cycle of a freeze write
+  task automatic freeze_resets(int contexts [$]);
+    bit [31:0] first [COUNTERS];
+    longint acted;
+    int errors_before = errors;
+    string text = "";
+
+    // rst_axi_n in traffic while frozen
+    fork
+      feed_traffic(contexts);
+      begin
+        wait_core(200);
+        freeze_write(1, 4'hF, acted);
+        take_snapshot("before rst_axi_n");
+        first = snapshot;
+        wait_core(100);
+        axi_reset_pulse();
+        freeze_expect(1, "first access after rst_axi_n");
+        wait_core(200);
+        take_snapshot("after rst_axi_n");
+        compare_snapshot(first, "after rst_axi_n");
+        feed_running = 0;
+      end
+    join
+    wait_drain("traffic through rst_axi_n");
+    take_snapshot("drained after rst_axi_n");
+    compare_snapshot(first, "drained after rst_axi_n");
+    adopt_frozen(snapshot, acted, "freeze through rst_axi_n");
+    freeze_write(0, 4'hF, acted);
+    check_counters("freeze kept through rst_axi_n");
+
+    // rst_core_n in traffic while frozen
+    fork
+      feed_traffic(contexts);
+      begin
+        wait_core(200);
+        freeze_write(1, 4'hF, acted);
+        wait_core(100);
+        core_reset_pulse();
+        freeze_expect(0, "first access after rst_core_n");
+        wait_core(100);
+        feed_running = 0;
+      end
+    join
+    recover_after_core_reset(contexts);
+    check_counters("counting after rst_core_n");
+    if (model.counter[CELLS_OUT] == 0 || model.counter[REFRESH_OK] == 0) begin
+      fail("freeze cleared by rst_core_n: no cell counted after the reset");
+    end
+
+    // A freeze written in the first cycle after each reset
+    axi_reset_pulse();
+    freeze_write(1, 4'hF, acted);
+    freeze_expect(1, "freeze written in the first cycle after rst_axi_n");
+    take_snapshot("frozen after rst_axi_n");
+    first = snapshot;
+    for (int i = 0; i < 8; i++) begin
+      send(i % 4, normal_cell(contexts[i]));
+    end
+    wait_drain("frozen after rst_axi_n");
+    take_snapshot("cells after rst_axi_n");
+    compare_snapshot(first, "cells after rst_axi_n");
+    check_counters("frozen in the first cycle after rst_axi_n");
+    core_reset_pulse();
+    freeze_write(1, 4'hF, acted);
+    freeze_expect(1, "freeze written in the first cycle after rst_core_n");
+    recover_after_core_reset(contexts);
+    take_snapshot("frozen since rst_core_n");
+    for (int i = 0; i < COUNTERS; i++) begin
+      if (snapshot[i] != 0) begin
+        fail($sformatf("frozen since rst_core_n: %s reads %0d", counter_name(i), snapshot[i]));
+      end
+    end
+    check_counters("frozen in the first cycle after rst_core_n");
+    freeze_write(0, 4'hF, acted);
+
+    // rst_axi_n in each cycle of a freeze write, which lands or not, and the counters follow the bit
+    for (int delay = 0; delay < 8; delay++) begin
+      bit [31:0] data;
+      bit [1:0] response;
+      bit done;
+      bit written;
+      bit [31:0] out_before = model.counter[CELLS_OUT];
+      @(posedge clk_axi);
+      fork
+        axi_write_raw(ADDR_COUNTER_FREEZE, 32'h1, 4'hF, response, written);
+        begin
+          repeat (delay) @(posedge clk_axi);
+          axi_reset_pulse();
+        end
+      join
+      axi_read_raw(ADDR_COUNTER_FREEZE, data, response, done);
+      if (written && data != 1) begin
+        fail($sformatf("rst_axi_n %0d cycles into a freeze write: answered, but COUNTER_FREEZE reads 0x%08x",
+                       delay, data));
+      end else if (!done || response != RESP_OKAY || data > 1) begin
+        fail($sformatf("rst_axi_n %0d cycles into a freeze write: COUNTER_FREEZE reads 0x%08x, response %0d",
+                       delay, data, response));
+      end
+      model.effect_edge = edge_count;
+      void'(model.write(ADDR_COUNTER_FREEZE, data, 4'hF));
+      model.effect_edge = -1;
+      send(delay % 4, normal_cell(contexts[delay], 8));
+      wait_drain("cut freeze write");
+      reg_check(ADDR_COUNTER + 16'(4 * CELLS_OUT));
+      if (model.counter[CELLS_OUT] != out_before + (data[0] ? 0 : 1)) begin
+        fail($sformatf("rst_axi_n %0d cycles into a freeze write: CELLS_OUT does not follow COUNTER_FREEZE %0d",
+                       delay, data[0]));
+      end
+      text = {text, $sformatf("%0d", data[0])};
+      if (data[0]) begin
+        freeze_write(0, 4'hF, acted);
+      end
+    end
+    note($sformatf("COUNTER_FREEZE after rst_axi_n 0 to 7 cycles into a write of 1: %s", text));
+
+    // rst_core_n in each cycle of a freeze write leaves it clear
+    text = "";
+    for (int delay = 0; delay < 8; delay++) begin
+      bit [1:0] response;
+      bit done;
+      @(posedge clk_axi);
+      fork
+        axi_write_raw(ADDR_COUNTER_FREEZE, 32'h1, 4'hF, response, done);
+        begin
+          repeat (delay) @(posedge clk_axi);
+          core_reset_pulse();
+        end
+      join
+      if (!done || (response != RESP_OKAY && response != RESP_SLVERR)) begin
+        fail($sformatf("rst_core_n %0d cycles into a freeze write: response %0d", delay, response));
+      end
+      text = {text, text_if(response == RESP_OKAY, "O", "S")};
+      freeze_expect(0, $sformatf("rst_core_n %0d cycles into a freeze write", delay));
+    end
+    note($sformatf("responses of freeze writes with rst_core_n 0 to 7 cycles in: %s", text));
+    held_access_cut(1);
+    held_access_cut(0);
+    recover_after_core_reset(contexts);
+    check_counters("freeze writes cut by rst_core_n");
+    directed_done("freeze_resets", errors_before);
+  endtask
+
+  // Counter freeze checks, which follow the register checks in the axi run
+  task automatic counter_freeze_checks();
+    int contexts [$];
+    int stale [$];
+
+    // Start again from both resets with the block drained
+    // The core reset takes every context out of sync, so that the stale contexts of the edge sweep draw
+    // requests, and the AXI reset leaves the slave as at the start of a run.
+    axi_random_timing = 0;
+    wait_drain("register checks");
+    core_reset_pulse();
+    axi_reset_pulse();
+    note("counter freeze checks from both resets");
+
+    // Set up the contexts of the freeze checks
+    program_classes(1);
+    for (int i = 0; i < 32; i++) begin
+      contexts.push_back(2 * i);
+      contexts.push_back(256 + 2 * i);
+    end
+    for (int i = 0; i < 8; i++) begin
+      stale.push_back(64 * i + 37);
+    end
+    fabric_header_length[freeze_out_context] = 40;
+    fabric_class[freeze_out_context] = 1;
+    fabric_header_length[freeze_refresh_context] = 24;
+    fabric_class[freeze_refresh_context] = 2;
+    fabric_header_length[freeze_class_context] = 30;
+    fabric_class[freeze_class_context] = 15;
+    reg_write(ADDR_RESYNC_INTERVAL, 16);
+    refresh_contexts(contexts);
+    send(0, refresh_cell(freeze_out_context));
+    send(1, refresh_cell(freeze_refresh_context));
+    send(2, refresh_cell(freeze_class_context));
+    wait_drain("freeze contexts");
+    check_counters("freeze start");
+
+    // Freeze in traffic, against each kind of event, against a clear, and through the resets
+    freeze_in_traffic(contexts);
+    freeze_edges(stale);
+    clear_against_freeze();
+    freeze_resets(contexts);
+    check_counters("freeze end");
+  endtask
+
   // Run selection
 
   initial begin
@@ -4307,7 +5005,10 @@
         end
       end
       "resync": run_resync();
-      "axi": run_axi();
+      "axi": begin
+        run_axi();
+        counter_freeze_checks();
+      end
       "ties": run_ties();
       "resets": begin
         if (part_name == "axi") begin
