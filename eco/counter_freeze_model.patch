--- a/tb/hdc_ref_model.sv
+++ b/tb/hdc_ref_model.sv
@@ -19,6 +19,13 @@
   localparam int RESYNC_SENT = 8;
   localparam int DROP_FRAMING0 = 9;
 
+  // Counting cycles of the pipeline counters, after the issue cycle I
+  localparam int CHECK_COUNT_CYCLE = 3;
+  localparam int CLASS_COUNT_CYCLE = 7;
+
+  // Counter events kept for a freeze or clear that acts in the past
+  localparam longint EVENT_HORIZON = 4096;
+
   // Cell kinds
   localparam int KIND_NORMAL = 0;
   localparam int KIND_REFRESH = 1;
@@ -42,6 +49,7 @@
   localparam bit [15:0] ADDR_RESYNC_INTERVAL = 16'h000C;
   localparam bit [15:0] ADDR_CLASS_VALID = 16'h0010;
   localparam bit [15:0] ADDR_HOLD = 16'h0014;
+  localparam bit [15:0] ADDR_COUNTER_FREEZE = 16'h0018;
   localparam bit [15:0] ADDR_COUNTER = 16'h0100;
   localparam bit [15:0] ADDR_STATE = 16'h1000;
   localparam bit [15:0] ADDR_EDIT = 16'h2000;
@@ -112,6 +120,7 @@
     bit discarded;
     bit arrived;
     longint arrival_edge;
+    longint issue_edge = -1;
     string outcome = "not yet issued";
 
     function bit [127:0] beat(int index);
@@ -219,6 +228,20 @@
     bit [31:0] counter [COUNTERS];
     int faults;
 
+    // Counter freeze
+    // Each event is kept with the edge that begins its counting cycle, so that a
+    // freeze or clear whose edge T has already passed can judge the events since.
+    bit counter_freeze;
+    longint freeze_edges [$];
+    bit freeze_values [$];
+    longint event_edge [$];
+    int event_index [$];
+    bit event_counted [$];
+    longint cleared_edge [COUNTERS];
+    longint latest_edge;
+    longint effect_edge = -1;
+    longint cell_edge;
+
     function new(int edits_per_class);
       edits = edits_per_class;
       for (int c = 0; c < CONTEXTS; c++) begin
@@ -245,6 +268,15 @@
       resync_interval = 64;
       hold_valid = 0;
       hold_context = 0;
+      counter_freeze = 0;
+      freeze_edges.delete();
+      freeze_values.delete();
+      event_edge.delete();
+      event_index.delete();
+      event_counted.delete();
+      for (int i = 0; i < COUNTERS; i++) begin
+        cleared_edge[i] = -1;
+      end
     endfunction
 
     function void copy_from(hdc_ref_model other);
@@ -266,6 +298,14 @@
       hold_context = other.hold_context;
       staging = other.staging;
       counter = other.counter;
+      counter_freeze = other.counter_freeze;
+      freeze_edges = other.freeze_edges;
+      freeze_values = other.freeze_values;
+      event_edge = other.event_edge;
+      event_index = other.event_index;
+      event_counted = other.event_counted;
+      cleared_edge = other.cleared_edge;
+      latest_edge = other.latest_edge;
     endfunction
 
     function hdc_ref_model clone();
@@ -292,6 +332,7 @@
       hold_valid = other.hold_valid;
       hold_context = other.hold_context;
       staging = other.staging;
+      counter_freeze = other.counter_freeze;
       for (int i = 0; i < COUNTERS; i++) begin
         counter[i] += other.counter[i] - base.counter[i];
       end
@@ -317,6 +358,7 @@
       result.plane = fabric_cell.plane;
       result.serial = fabric_cell.serial;
       result.drop = -1;
+      cell_edge = fabric_cell.issue_edge;
 
       // Check any kind
       if (kind >= 2) begin
@@ -342,7 +384,7 @@
         template_unknown[c] = 0;
         in_sync[c] = 1;
         request[c] = 0;
-        counter[REFRESH_OK]++;
+        count(REFRESH_OK, stage_edge(CHECK_COUNT_CYCLE));
         for (int i = 0; i < refresh_length + length; i++) begin
           result.bytes.push_back(fabric_cell.data[16 + i]);
         end
@@ -384,10 +426,96 @@
 
     function hdc_result drop_cell(hdc_result result, int drop);
       result.drop = drop;
-      counter[drop]++;
+      count(drop, stage_edge((drop == DROP_CLASS) ? CLASS_COUNT_CYCLE : CHECK_COUNT_CYCLE));
       return result;
     endfunction
 
+    // Counters
+
+    // Edge that begins a counting cycle of the cell being judged, if the bench gave its issue edge
+    function longint stage_edge(int cycles);
+      if (cell_edge < 0) begin
+        return -1;
+      end
+      return cell_edge + cycles;
+    endfunction
+
+    // Take the edge of an event or a write, or the latest edge seen where the bench gives none
+    function longint known_edge(longint at_edge);
+      if (at_edge >= 0) begin
+        return at_edge;
+      end
+      if (freeze_edges.size() > 0 && freeze_edges[freeze_edges.size() - 1] > latest_edge) begin
+        return freeze_edges[freeze_edges.size() - 1];
+      end
+      return latest_edge;
+    endfunction
+
+    function bit frozen_at(longint at_edge);
+      bit value = 0;
+      foreach (freeze_edges[n]) begin
+        if (freeze_edges[n] <= at_edge) begin
+          value = freeze_values[n];
+        end
+      end
+      return value;
+    endfunction
+
+    // Count one event whose counting cycle begins at an edge, unless that cycle is frozen or before a clear
+    function void count(int index, longint at_edge);
+      bit counted;
+      at_edge = known_edge(at_edge);
+      counted = !frozen_at(at_edge) && at_edge >= cleared_edge[index];
+      if (counted) begin
+        counter[index]++;
+      end
+      event_edge.push_back(at_edge);
+      event_index.push_back(index);
+      event_counted.push_back(counted);
+      if (at_edge > latest_edge) begin
+        latest_edge = at_edge;
+      end
+      while (event_edge.size() > 0 && event_edge[0] < latest_edge - EVENT_HORIZON) begin
+        void'(event_edge.pop_front());
+        void'(event_index.pop_front());
+        void'(event_counted.pop_front());
+      end
+    endfunction
+
+    // Set or clear the freeze at edge T, and judge again the events whose counting cycles begin at T or later
+    function void set_freeze(bit value, longint at_edge);
+      at_edge = known_edge(at_edge);
+      if (value == counter_freeze) begin
+        return;
+      end
+      counter_freeze = value;
+      freeze_edges.push_back(at_edge);
+      freeze_values.push_back(value);
+      foreach (event_edge[n]) begin
+        int index = event_index[n];
+        if (event_edge[n] >= at_edge && event_edge[n] >= cleared_edge[index] && event_counted[n] == value) begin
+          event_counted[n] = !value;
+          if (value) begin
+            counter[index]--;
+          end else begin
+            counter[index]++;
+          end
+        end
+      end
+    endfunction
+
+    // Clear a counter at edge T, which keeps an unfrozen event of the cycle that ends at T and those after it
+    function void clear_counter(int index, longint at_edge);
+      at_edge = known_edge(at_edge);
+      cleared_edge[index] = at_edge - 1;
+      counter[index] = 0;
+      foreach (event_edge[n]) begin
+        if (event_index[n] == index && event_edge[n] >= at_edge - 1 && event_counted[n]) begin
+          counter[index]++;
+        end
+      end
+    endfunction
+
     function void set_request(int c);
       request[c] = 1;
       requested_since_reset[c] = 1;
@@ -524,7 +652,7 @@
     // Register access
 
     function bit mapped(bit [15:0] address);
-      if (address <= ADDR_HOLD + 3) begin
+      if (address <= ADDR_COUNTER_FREEZE + 3) begin
         return 1;
       end
       if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 4 * COUNTERS) begin
@@ -565,13 +693,17 @@
         ADDR_RESYNC_INTERVAL: resync_interval = 16'(merge({16'd0, resync_interval}, data, strobes));
         ADDR_CLASS_VALID: class_valid = 16'(merge({16'd0, class_valid}, data, strobes));
         ADDR_HOLD: write_hold(merge({hold_valid, 22'd0, hold_context}, data, strobes));
+        ADDR_COUNTER_FREEZE: begin
+          bit [31:0] value = merge({31'd0, counter_freeze}, data, strobes);
+          set_freeze(value[0], effect_edge);
+        end
         default: begin
         end
       endcase
 
       // Clear a counter
       if (address >= ADDR_COUNTER && address < ADDR_COUNTER + 4 * COUNTERS && strobes != 0) begin
-        counter[(address - ADDR_COUNTER) / 4] = 0;
+        clear_counter((address - ADDR_COUNTER) / 4, effect_edge);
       end
 
       // Write a state word, only while the context is held
@@ -650,6 +782,7 @@
         ADDR_RESYNC_INTERVAL: data = {16'd0, resync_interval};
         ADDR_CLASS_VALID: data = {16'd0, class_valid};
         ADDR_HOLD: data = {hold_valid, 22'd0, hold_context};
+        ADDR_COUNTER_FREEZE: data = {31'd0, counter_freeze};
         default: begin
         end
       endcase
