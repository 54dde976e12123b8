--- a/rtl/hdc_csr.sv
+++ b/rtl/hdc_csr.sv
@@ -70,6 +70,7 @@
   logic [3:0]   access_wstrb;
   logic [127:0] staging;
   logic [31:0]  counter [COUNTERS];
+  logic         counter_freeze;
 
   // Decode the captured address
   logic select_identity;
@@ -78,6 +79,7 @@
   logic select_interval;
   logic select_class_valid;
   logic select_hold;
+  logic select_freeze;
   logic select_counter;
   logic select_state;
   logic select_edit;
@@ -94,12 +96,13 @@
   assign select_interval = access_address[15:2] == 14'h0003;
   assign select_class_valid = access_address[15:2] == 14'h0004;
   assign select_hold = access_address[15:2] == 14'h0005;
+  assign select_freeze = access_address[15:2] == 14'h0006;
   assign counter_index = access_address[5:2];
   assign select_counter = access_address[15:6] == 10'h004 && counter_index < 4'(COUNTERS);
   assign select_state = access_address[15:11] == 5'b00010;
   assign select_edit = access_address[15:9] == 7'b0010000;
   assign select_template = access_address[15];
-  assign mapped = select_identity || select_parameters || select_skew || select_interval || select_class_valid || select_hold || select_counter || select_state || select_edit || select_template;
+  assign mapped = select_identity || select_parameters || select_skew || select_interval || select_class_valid || select_hold || select_freeze || select_counter || select_state || select_edit || select_template;
   assign needs_slot = select_state || (select_template && !access_write) || (select_hold && access_write);
   assign needs_commit = select_template && access_write && access_address[3:2] == 2'd3;
   assign needs_table = select_edit && !access_write;
@@ -225,6 +228,9 @@
       read_data[31] = hold_valid;
       read_data[8:0] = hold_context;
     end
+    if (select_freeze) begin
+      read_data[0] = counter_freeze;
+    end
     for (int index = 0; index < COUNTERS; index++) begin
       if (select_counter && counter_index == 4'(index)) begin
         read_data = counter[index];
@@ -276,6 +282,7 @@
     if (!rst_core_n) begin
       skew_timeout <= 8'd16;
       resync_interval <= 16'd64;
+      counter_freeze <= 1'b0;
     end else begin
       if (register_write && select_skew && access_wstrb[0]) begin
         skew_timeout <= access_wdata[7:0];
@@ -283,17 +290,25 @@
       if (register_write && select_interval) begin
         resync_interval <= 16'(merge({16'd0, resync_interval}, access_wdata, access_wstrb));
       end
+      if (register_write && select_freeze && access_wstrb[0]) begin
+        counter_freeze <= access_wdata[0];
+      end
     end
   end
 
+  // Drop the events of frozen cycles
+  logic [12:0] counting;
+
+  assign counting = counter_increment & ~{13{counter_freeze}};
+
   // Event counters
   always_ff @(posedge clk_core) begin
     for (int index = 0; index < COUNTERS; index++) begin
       if (!rst_core_n) begin
         counter[index] <= '0;
       end else if (register_write && select_counter && counter_index == 4'(index) && access_wstrb != 4'd0) begin
-        counter[index] <= 32'(counter_increment[index]);
-      end else if (counter_increment[index]) begin
+        counter[index] <= 32'(counting[index]);
+      end else if (counting[index]) begin
         counter[index] <= counter[index] + 32'd1;
       end
     end
