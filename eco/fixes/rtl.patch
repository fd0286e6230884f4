--- a/rtl/echidna_ce.sv
+++ b/rtl/echidna_ce.sv
@@ -68,19 +68,20 @@
     .sync_rst_n (ring_side_rst_n)
   );
 
-  // Each reset also reaches the other domain, asserted at once
-  echidna_reset_sync u_ring_reset_core_sync (
-    .clk        (clk),
-    .rst_n      (ring_rst_n),
-    .test_mode  (test_mode),
-    .sync_rst_n (ring_rst_core_n)
+  // Each reset pin reaches the other domain only as a synchronized level, so
+  // it acts there at that domain's clock edges and never clears its registers.
+  echidna_sync u_ring_reset_core_sync (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (ring_rst_n),
+    .q     (ring_rst_core_n)
   );
 
-  echidna_reset_sync u_core_reset_ring_sync (
-    .clk        (ring_clk),
-    .rst_n      (rst_n),
-    .test_mode  (test_mode),
-    .sync_rst_n (core_rst_ring_n)
+  echidna_sync u_core_reset_ring_sync (
+    .clk   (ring_clk),
+    .rst_n (ring_side_rst_n),
+    .d     (rst_n),
+    .q     (core_rst_ring_n)
   );
 
   // --------------------------------------------------------------------------
--- a/rtl/echidna_lane.sv
+++ b/rtl/echidna_lane.sv
@@ -467,6 +467,7 @@
   logic       offer_reserved;
   logic       reserve_valid;
   logic [4:0] reserve_slot;
+  logic       load_open;
   logic       blocked;
 
   assign split_full   = split_count[5];
@@ -486,7 +487,7 @@
   assign offer_done     = |(offer_slot & active & {round[4][5], round[3][5], round[2][5], round[1][5], round[0][5]});
   assign offer_free     = (|offer_slot) & (~offer_active | offer_done);
   assign offer_reserved = reserve_valid & |(offer_slot & reserve_slot);
-  assign blocked        = kw_full_next & (~reserve_valid | offer_reserved);
+  assign blocked        = (kw_full_next & (~reserve_valid | offer_reserved)) | (offer_reserved & load_open);
 
   always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -499,6 +500,7 @@
       kw_ready      <= 1'b0;
       reserve_valid <= 1'b0;
       reserve_slot  <= '0;
+      load_open     <= 1'b0;
     end else begin
       mask_valid_q <= mask_valid;
       split_count  <= split_count_next;
@@ -510,9 +512,16 @@
       if (offer_free && kw_full_next && !reserve_valid) begin
         reserve_valid <= 1'b1;
         reserve_slot  <= offer_slot;
-      end else if (offer_reserved && !kw_full_next) begin
+      end else if (offer_reserved && !kw_full_next && !load_open) begin
         reserve_valid <= 1'b0;
       end
+
+      // The kept slot stays empty from a load's first write to its last
+      // (round 31), because a block taken into it between two writes would
+      // hold back the next write until another slot finishes.
+      if (kw_write) begin
+        load_open <= (kw_addr_q[4:0] != 5'd31);
+      end
     end
   end
 
--- a/rtl/echidna_ring_handshake.sv
+++ b/rtl/echidna_ring_handshake.sv
@@ -10,11 +10,13 @@
 
   input  logic             source_clk,
   input  logic             source_rst_n,
+  input  logic             target_running,
   input  logic [WIDTH-1:0] source_data,
   output logic             source_taken,
 
   input  logic             target_clk,
   input  logic             target_rst_n,
+  input  logic             source_running,
   output logic [WIDTH-1:0] target_data,
   output logic             target_strobe
 );
@@ -25,19 +27,30 @@
 
   logic             request;
   logic             request_seen;
+  logic             request_seen_n;
   logic             acknowledge;
+  logic             acknowledge_n;
   logic             acknowledge_seen;
+  logic             acknowledge_seen_n;
   logic [WIDTH-1:0] held_data;
   logic             request_clk;
   logic             held_clk;
   logic             acknowledge_clk;
+  logic             capture;
+  logic [WIDTH-1:0] captured;
+  logic [2:0]       pending;
+  logic             captured_clk;
+  logic             pending_clk;
 
   // A new transfer starts as soon as the last one has ended
   assign source_taken = ~request & ~acknowledge_seen;
 
+  // While the target's domain is in reset the request is held low and the
+  // held data follows the source, so that the first transfer after the
+  // target's release carries data of that time.
   echidna_clock_gate u_request_gate (
     .clk       (source_clk),
-    .enable    (request ~^ acknowledge_seen),
+    .enable    ((request ~^ acknowledge_seen) | ~target_running),
     .test_en   (test_en),
     .gated_clk (request_clk)
   );
@@ -46,7 +59,7 @@
     if (!source_rst_n) begin
       request <= 1'b0;
     end else begin
-      request <= ~request;
+      request <= ~request & target_running;
     end
   end
 
@@ -66,26 +79,35 @@
     end
   end
 
+  // The acknowledge crosses inverted, so that after the source's own reset
+  // it counts as high and no transfer starts before the target has dropped
+  // the acknowledge of the last one.
   echidna_sync u_acknowledge_sync (
     .clk   (source_clk),
     .rst_n (source_rst_n),
-    .d     (acknowledge),
-    .q     (acknowledge_seen)
+    .d     (acknowledge_n),
+    .q     (acknowledge_seen_n)
   );
 
+  assign acknowledge_seen = ~acknowledge_seen_n;
+
   // --------------------------------------------------------------------------
   // Target side
   // --------------------------------------------------------------------------
 
+  // The request crosses inverted and the acknowledge is held inverted, so
+  // that after the target's own reset both count as high. A request raised
+  // before that reset, which the source may not yet have dropped, is then
+  // never taken, and the target acts only on one that it has seen low first.
   echidna_sync u_request_sync (
     .clk   (target_clk),
     .rst_n (target_rst_n),
-    .d     (request),
-    .q     (request_seen)
+    .d     (~request),
+    .q     (request_seen_n)
   );
 
-  assign target_strobe = request_seen & ~acknowledge;
-  assign target_data   = held_data;
+  assign request_seen = ~request_seen_n;
+  assign capture      = request_seen & ~acknowledge;
 
   echidna_clock_gate u_acknowledge_gate (
     .clk       (target_clk),
@@ -96,10 +118,48 @@
 
   always_ff @(posedge acknowledge_clk or negedge target_rst_n) begin
     if (!target_rst_n) begin
-      acknowledge <= 1'b0;
+      acknowledge_n <= 1'b0;
+    end else begin
+      acknowledge_n <= request_seen_n;
+    end
+  end
+
+  assign acknowledge = ~acknowledge_n;
+
+  // The source reset clears held_data at any time, so this capture can go
+  // metastable. The target uses it at the third edge after, and only if the
+  // synchronized source reset was high at every edge in between.
+  echidna_clock_gate u_captured_gate (
+    .clk       (target_clk),
+    .enable    (capture),
+    .test_en   (test_en),
+    .gated_clk (captured_clk)
+  );
+
+  always_ff @(posedge captured_clk or negedge target_rst_n) begin
+    if (!target_rst_n) begin
+      captured <= '0;
     end else begin
-      acknowledge <= request_seen;
+      captured <= held_data;
     end
   end
 
+  echidna_clock_gate u_pending_gate (
+    .clk       (target_clk),
+    .enable    (capture | (|pending)),
+    .test_en   (test_en),
+    .gated_clk (pending_clk)
+  );
+
+  always_ff @(posedge pending_clk or negedge target_rst_n) begin
+    if (!target_rst_n) begin
+      pending <= '0;
+    end else begin
+      pending <= {pending[1:0], capture} & {3{source_running}};
+    end
+  end
+
+  assign target_data   = captured;
+  assign target_strobe = pending[2] & source_running;
+
 endmodule
--- a/rtl/echidna_ring_slice.sv
+++ b/rtl/echidna_ring_slice.sv
@@ -42,13 +42,6 @@
   localparam int ENABLE_WIDTH = 21;
   localparam int STATUS_WIDTH = 115;
 
-  // Both sides of both crossings restart on either reset
-  logic ring_side_rst_n;
-  logic core_side_rst_n;
-
-  assign ring_side_rst_n = ring_rst_n & core_rst_ring_n;
-  assign core_side_rst_n = rst_n & ring_rst_core_n;
-
   // --------------------------------------------------------------------------
   // Flit decode
   // --------------------------------------------------------------------------
@@ -206,10 +199,12 @@
     end
   end
 
-  // Count clears wait for the next transfer to the core
+  // Count clears wait for the next transfer to the core. While the core is
+  // in reset they are discarded, because the transfer that would carry them
+  // starts only after the core's release.
   echidna_clock_gate u_clear_gate (
     .clk       (ring_clk),
-    .enable    ((enable_taken & |pending_clear) | |write_clear),
+    .enable    (((enable_taken | ~core_rst_ring_n) & |pending_clear) | |write_clear),
     .test_en   (test_en),
     .gated_clk (clear_clk)
   );
@@ -217,6 +212,8 @@
   always_ff @(posedge clear_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       pending_clear <= '0;
+    end else if (!core_rst_ring_n) begin
+      pending_clear <= '0;
     end else begin
       pending_clear <= (enable_taken ? 5'b0 : pending_clear) | write_clear;
     end
@@ -232,15 +229,19 @@
   logic                    reporting;
   logic                    snapshot_clk;
 
+  // Cleared while the core is in reset
   echidna_clock_gate u_snapshot_gate (
     .clk       (ring_clk),
-    .enable    (status_strobe),
+    .enable    (status_strobe | ~core_rst_ring_n),
     .test_en   (test_en),
     .gated_clk (snapshot_clk)
   );
 
-  always_ff @(posedge snapshot_clk or negedge ring_side_rst_n) begin
-    if (!ring_side_rst_n) begin
+  always_ff @(posedge snapshot_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      snapshot  <= '0;
+      reporting <= 1'b0;
+    end else if (!core_rst_ring_n) begin
       snapshot  <= '0;
       reporting <= 1'b0;
     end else begin
@@ -278,29 +279,33 @@
   echidna_ring_handshake #(
     .WIDTH (ENABLE_WIDTH)
   ) u_enable_crossing (
-    .test_en       (test_en),
-    .source_clk    (ring_clk),
-    .source_rst_n  (ring_side_rst_n),
-    .source_data   ({ctx_enable_ring, pending_clear}),
-    .source_taken  (enable_taken),
-    .target_clk    (clk),
-    .target_rst_n  (core_side_rst_n),
-    .target_data   (enable_received),
-    .target_strobe (enable_strobe)
+    .test_en        (test_en),
+    .source_clk     (ring_clk),
+    .source_rst_n   (ring_rst_n),
+    .target_running (core_rst_ring_n),
+    .source_data    ({ctx_enable_ring, pending_clear}),
+    .source_taken   (enable_taken),
+    .target_clk     (clk),
+    .target_rst_n   (rst_n),
+    .source_running (ring_rst_core_n),
+    .target_data    (enable_received),
+    .target_strobe  (enable_strobe)
   );
 
   echidna_ring_handshake #(
     .WIDTH (STATUS_WIDTH)
   ) u_status_crossing (
-    .test_en       (test_en),
-    .source_clk    (clk),
-    .source_rst_n  (core_side_rst_n),
-    .source_data   (status_source),
-    .source_taken  (),
-    .target_clk    (ring_clk),
-    .target_rst_n  (ring_side_rst_n),
-    .target_data   (status_received),
-    .target_strobe (status_strobe)
+    .test_en        (test_en),
+    .source_clk     (clk),
+    .source_rst_n   (rst_n),
+    .target_running (ring_rst_core_n),
+    .source_data    (status_source),
+    .source_taken   (),
+    .target_clk     (ring_clk),
+    .target_rst_n   (ring_rst_n),
+    .source_running (core_rst_ring_n),
+    .target_data    (status_received),
+    .target_strobe  (status_strobe)
   );
 
   // --------------------------------------------------------------------------
@@ -312,15 +317,19 @@
   logic [4:0]  count_clear;
   logic        core_enable_clk;
 
+  // The ring reset reaches the enables only through its synchronizer, as a
+  // synchronous clear, so that their readers never see it between edges.
   echidna_clock_gate u_core_enable_gate (
     .clk       (clk),
-    .enable    (enable_strobe),
+    .enable    (enable_strobe | ~ring_rst_core_n),
     .test_en   (test_en),
     .gated_clk (core_enable_clk)
   );
 
-  always_ff @(posedge core_enable_clk or negedge core_side_rst_n) begin
-    if (!core_side_rst_n) begin
+  always_ff @(posedge core_enable_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ctx_enable <= '0;
+    end else if (!ring_rst_core_n) begin
       ctx_enable <= '0;
     end else begin
       ctx_enable <= enable_received[20:5];
