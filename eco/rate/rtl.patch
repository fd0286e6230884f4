--- a/rtl/echidna_lane.sv
+++ b/rtl/echidna_lane.sv
@@ -50,12 +50,15 @@
   logic control_clk;
   logic mask_clk;
   logic split_clk;
+  logic spare_clk;
   logic input_clk;
   logic kw_clk;
   logic output_clk;
   logic in_take;
   logic kw_take;
   logic mask_valid_q;
+  logic split_enable;
+  logic spare_enable;
   logic unmask_now;
 
   assign in_take = in_valid & in_ready;
@@ -77,11 +80,18 @@
 
   echidna_clock_gate u_split_gate (
     .clk       (clk),
-    .enable    (mask_valid_q),
+    .enable    (split_enable),
     .test_en   (scan_en),
     .gated_clk (split_clk)
   );
 
+  echidna_clock_gate u_spare_gate (
+    .clk       (clk),
+    .enable    (spare_enable),
+    .test_en   (scan_en),
+    .gated_clk (spare_clk)
+  );
+
   echidna_clock_gate u_input_gate (
     .clk       (clk),
     .enable    (in_take),
@@ -104,11 +114,17 @@
   );
 
   // --------------------------------------------------------------------------
-  // Mask pins and split register
+  // Mask pins, split register and spare bytes
   // --------------------------------------------------------------------------
 
+  // A full split register stops shifting, and the next four mask bytes wait
+  // as spares. A take moves them into the low bytes of the split register, so
+  // the bytes that arrive while a block waits for its slot's turn count
+  // toward the next block instead of being dropped.
   logic [63:0]  mask_q;
   logic [255:0] split;
+  logic [255:0] split_next;
+  logic [31:0]  spare;
 
   always_ff @(posedge mask_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -118,11 +134,28 @@
     end
   end
 
+  always_comb begin
+    split_next = {split[247:0], mask_q[63:56]};
+    if (in_take && mask_valid_q) begin
+      split_next[39:8] = spare;
+    end else if (in_take) begin
+      split_next[31:0] = spare;
+    end
+  end
+
   always_ff @(posedge split_clk or negedge rst_n) begin
     if (!rst_n) begin
       split <= '0;
     end else begin
-      split <= {split[247:0], mask_q[63:56]};
+      split <= split_next;
+    end
+  end
+
+  always_ff @(posedge spare_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      spare <= '0;
+    end else begin
+      spare <= {spare[23:0], mask_q[63:56]};
     end
   end
 
@@ -424,6 +457,9 @@
 
   logic [5:0] split_count;
   logic [5:0] split_count_next;
+  logic       split_full;
+  logic [2:0] spare_count;
+  logic [2:0] spare_count_next;
   logic       kw_full_next;
   logic       offer_active;
   logic       offer_done;
@@ -433,10 +469,18 @@
   logic [4:0] reserve_slot;
   logic       blocked;
 
-  assign split_count_next = in_take ? {5'd0, mask_valid_q}
+  assign split_full   = split_count[5];
+  assign split_enable = (mask_valid_q & ~split_full) | in_take;
+  assign spare_enable = mask_valid_q & split_full & ~in_take & ~spare_count[2];
+
+  assign split_count_next = in_take ? {3'd0, spare_count + {2'd0, mask_valid_q}}
                           : split_count[5] ? split_count
                           : split_count + {5'd0, mask_valid_q};
 
+  assign spare_count_next = in_take ? 3'd0
+                          : spare_enable ? spare_count + 3'd1
+                          : spare_count;
+
   assign kw_full_next   = kw_take | (kw_full & ~kw_write);
   assign offer_active   = |(offer_slot & active);
   assign offer_done     = |(offer_slot & active & {round[4][5], round[3][5], round[2][5], round[1][5], round[0][5]});
@@ -448,6 +492,7 @@
     if (!rst_n) begin
       mask_valid_q  <= 1'b0;
       split_count   <= '0;
+      spare_count   <= '0;
       accept        <= 1'b0;
       in_ready      <= 1'b0;
       kw_full       <= 1'b0;
@@ -457,6 +502,7 @@
     end else begin
       mask_valid_q <= mask_valid;
       split_count  <= split_count_next;
+      spare_count  <= spare_count_next;
       accept       <= in_take;
       in_ready     <= offer_free & split_count_next[5] & ~blocked;
       kw_full      <= kw_full_next;
