diff -ruN base/rtl/core_registers.sv work/rtl/core_registers.sv
--- base/rtl/core_registers.sv
+++ work/rtl/core_registers.sv
@@ -15,6 +15,8 @@
 
   // settings
   output logic run,
+  output logic west_off,
+  output logic east_off,
   output logic [17:0] hit_threshold,
   output logic [15:0] bin_threshold,
   output logic [9:0] bin_limit,
@@ -134,7 +136,7 @@
   always_comb begin
     register_read_data = '0;
     case (access_address)
-      REG_CONTROL: register_read_data[0] = run;
+      REG_CONTROL: register_read_data[2:0] = {east_off, west_off, run};
       REG_STATUS: register_read_data[1:0] = {idle, access_error};
       REG_HIT_THRESHOLD: register_read_data[17:0] = hit_threshold;
       REG_BIN_THRESHOLD: register_read_data[15:0] = bin_threshold;
@@ -169,6 +171,8 @@
   always_ff @(posedge settings_clock) begin
     if (reset) begin
       run <= 1'b0;
+      west_off <= 1'b0;
+      east_off <= 1'b0;
       hit_threshold <= '0;
       bin_threshold <= '0;
       bin_limit <= 10'h200;
@@ -178,6 +182,11 @@
         run <= access_write_data[0];
       end
 
+      if (access_write && access_address == REG_CONTROL && idle) begin
+        west_off <= west_off | access_write_data[1];
+        east_off <= east_off | access_write_data[2];
+      end
+
       if (access_write && access_address == REG_HIT_THRESHOLD && idle) begin
         hit_threshold <= access_write_data[17:0];
       end
diff -ruN base/rtl/kampala_bdt.sv work/rtl/kampala_bdt.sv
--- base/rtl/kampala_bdt.sv
+++ work/rtl/kampala_bdt.sv
@@ -53,6 +53,8 @@
 
   // settings and status
   logic run;
+  logic west_off;
+  logic east_off;
   logic [17:0] hit_threshold;
   logic [15:0] bin_threshold;
   logic [9:0] bin_limit;
@@ -206,6 +208,8 @@
     .access_done      (access_done),
     .access_read_data (access_read_data),
     .run              (run),
+    .west_off         (west_off),
+    .east_off         (east_off),
     .hit_threshold    (hit_threshold),
     .bin_threshold    (bin_threshold),
     .bin_limit        (bin_limit),
@@ -299,6 +303,7 @@
     .clk           (clk_core),
     .reset         (core_reset),
     .reset_next    (core_reset_next),
+    .off           (west_off),
     .in_valid      (west_in_valid),
     .in_data       (west_in_data),
     .out_valid     (west_out_valid),
@@ -324,6 +329,7 @@
     .clk           (clk_core),
     .reset         (core_reset),
     .reset_next    (core_reset_next),
+    .off           (east_off),
     .in_valid      (east_in_valid),
     .in_data       (east_in_data),
     .out_valid     (east_out_valid),
diff -ruN base/rtl/neighbor_link.sv work/rtl/neighbor_link.sv
--- base/rtl/neighbor_link.sv
+++ work/rtl/neighbor_link.sv
@@ -4,6 +4,7 @@
   input  logic clk,
   input  logic reset,
   input  logic reset_next,
+  input  logic off,
 
   input  logic in_valid,
   input  logic [63:0] in_data,
@@ -30,6 +31,7 @@
 );
 
   logic received;
+  logic taken;
   logic received_hit;
   logic received_hit_parity;
   logic received_end;
@@ -70,8 +72,11 @@
   assign unused_in_bits = ^{in_data[57:30], in_data[24:22], in_data[3:0]};
   assign unused_send_bits = ^send_word[31:30];
 
+  // off side
+  assign taken = received & ~off;
+
   // halo writes
-  assign halo_write = received & received_hit & ~reset;
+  assign halo_write = taken & received_hit & ~reset;
   assign halo_parity = received_hit_parity;
   assign halo_layer = received_layer;
   assign halo_slot = received_slot;
@@ -86,15 +91,19 @@
       if (credit_spend) begin
         credit[credit_parity] <= 1'b0;
       end
-      if (received & received_release) begin
+      if (taken & received_release) begin
         credit[received_release_parity] <= 1'b1;
       end
       if (release_valid) begin
         end_received[release_parity] <= 1'b0;
       end
-      if (received & received_end) begin
+      if (taken & received_end) begin
         end_received[received_end_parity] <= 1'b1;
       end
+      if (off) begin
+        credit <= 2'b11;
+        end_received <= 2'b11;
+      end
     end
   end
 
@@ -102,7 +111,7 @@
   assign send_any = send_hit | send_end | release_valid;
 
   always_ff @(posedge clk) begin
-    out_valid <= ~reset_next & send_any;
+    out_valid <= ~reset_next & send_any & ~off;
   end
 
   always_ff @(posedge clk) begin
