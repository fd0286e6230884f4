--- a/rtl/echidna_ce.sv
+++ b/rtl/echidna_ce.sv
@@ -94,6 +94,8 @@
   logic         busy;
   logic         unit_refused;
   logic         seeded;
+  logic         egress_fault;
+  logic         egress_alarm;
 
   logic         tw_req_valid;
   logic         tw_req_ready;
@@ -148,6 +150,8 @@
     .ctx_inflight   (ctx_inflight),
     .busy           (busy),
     .unit_refused   (unit_refused),
+    .egress_fault   (egress_fault),
+    .egress_alarm   (egress_alarm),
     .tw_req_valid   (tw_req_valid),
     .tw_req_ready   (tw_req_ready),
     .tw_req_ctx     (tw_req_ctx),
@@ -288,6 +292,7 @@
     .mask_data    (smru_mask_data),
     .ctx_enable   (ctx_enable),
     .ctx_inflight (ctx_inflight),
+    .hold_keys    (egress_fault),
     .k1_valid     (k1_valid),
     .k2_valid     (k2_valid),
     .tw_req_valid (tw_req_valid),
@@ -334,7 +339,8 @@
     .seeded          (seeded),
     .busy            (busy),
     .lane_alarm      (lane_alarm),
-    .unit_refused    (unit_refused)
+    .unit_refused    (unit_refused),
+    .egress_fault    (egress_fault)
   );
 
   // --------------------------------------------------------------------------
@@ -345,7 +351,7 @@
 
   echidna_clock_gate u_alarm_gate (
     .clk       (clk),
-    .enable    (alarm | |lane_alarm),
+    .enable    (alarm | (|lane_alarm) | egress_alarm),
     .test_en   (scan_en),
     .gated_clk (alarm_clk)
   );
@@ -354,7 +360,7 @@
     if (!core_rst_n) begin
       alarm <= 1'b0;
     end else begin
-      alarm <= |lane_alarm;
+      alarm <= (|lane_alarm) | egress_alarm;
     end
   end
 
--- a/rtl/echidna_dispatch.sv
+++ b/rtl/echidna_dispatch.sv
@@ -27,6 +27,8 @@
   output logic [15:0]  ctx_inflight,
   output logic         busy,
   output logic         unit_refused,
+  output logic         egress_fault,
+  output logic         egress_alarm,
 
   output logic         tw_req_valid,
   input  logic         tw_req_ready,
@@ -204,7 +206,9 @@
     .m_axis_tready   (m_axis_tready),
     .m_axis_tdata    (m_axis_tdata),
     .m_axis_tlast    (m_axis_tlast),
-    .m_axis_tuser    (m_axis_tuser)
+    .m_axis_tuser    (m_axis_tuser),
+    .fault           (egress_fault),
+    .fault_alarm     (egress_alarm)
   );
 
   echidna_sram_1024x32 u_egress_sram0 (
--- a/rtl/echidna_dispatch_egress.sv
+++ b/rtl/echidna_dispatch_egress.sv
@@ -38,7 +38,10 @@
   input  logic         m_axis_tready,
   output logic [63:0]  m_axis_tdata,
   output logic         m_axis_tlast,
-  output logic [5:0]   m_axis_tuser
+  output logic [5:0]   m_axis_tuser,
+
+  output logic         fault,
+  output logic         fault_alarm
 );
 
   function automatic logic [31:0] swap_bytes(input logic [31:0] word);
@@ -173,6 +176,33 @@
     assign order_mask[4*e +: 4] = entry;
   end
 
+  // Due cycles
+  // A result is due exactly 164 cycles after its lane took the block. The
+  // last stage of the shift register marks those cycles, so a result in any
+  // other cycle, or a due cycle without one, is a fault in that cycle.
+  localparam int LATENCY = 164;
+
+  logic [LATENCY-1:0] due;
+  logic               due_fault;
+  logic               due_clk;
+
+  echidna_clock_gate u_due_gate (
+    .clk       (clk),
+    .enable    (started),
+    .test_en   (test_en),
+    .gated_clk (due_clk)
+  );
+
+  always_ff @(posedge due_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      due <= '0;
+    end else begin
+      due <= {due[LATENCY-2:0], |lane_taken};
+    end
+  end
+
+  assign due_fault = due[LATENCY-1] ^ (|arrival);
+
   // Held results
   // A lane's arrival count names the block it holds, because each lane gets
   // every fourth block of a unit.
@@ -341,6 +371,8 @@
   logic         drain_clk;
   logic         shadow_clk;
   logic         failed_clk;
+  logic         fault_start;
+  logic         fault_alarm_clk;
   logic [127:0] tweak;
   logic [127:0] drain_data;
   logic [31:0]  drain_result;
@@ -437,9 +469,11 @@
   // drain stops waiting for results, since their count is no longer known.
   // Units whose output starts later leave as zero with the error bit set.
   // Only a core reset clears the state.
+  assign fault_start = ~failed & ((|arrival_fault) | order_fault | drain_fault | due_fault);
+
   echidna_clock_gate u_failed_gate (
     .clk       (clk),
-    .enable    (~failed & ((|arrival_fault) | order_fault | drain_fault)),
+    .enable    (fault_start),
     .test_en   (test_en),
     .gated_clk (failed_clk)
   );
@@ -452,6 +486,24 @@
     end
   end
 
+  assign fault = failed;
+
+  // One alarm pulse for the first fault
+  echidna_clock_gate u_fault_alarm_gate (
+    .clk       (clk),
+    .enable    (fault_start | fault_alarm),
+    .test_en   (test_en),
+    .gated_clk (fault_alarm_clk)
+  );
+
+  always_ff @(posedge fault_alarm_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fault_alarm <= 1'b0;
+    end else begin
+      fault_alarm <= fault_start;
+    end
+  end
+
   echidna_dispatch_tweak u_tweak (
     .clk     (clk),
     .rst_n   (rst_n),
--- a/rtl/echidna_ring_slice.sv
+++ b/rtl/echidna_ring_slice.sv
@@ -23,7 +23,8 @@
   input  logic        seeded,
   input  logic        busy,
   input  logic [3:0]  lane_alarm,
-  input  logic        unit_refused
+  input  logic        unit_refused,
+  input  logic        egress_fault
 );
 
   localparam logic [5:0] NODE_ID = 6'h15;
@@ -39,7 +40,7 @@
   localparam logic [7:0] ADDR_REFUSED_COUNT = 8'h08;
 
   localparam int ENABLE_WIDTH = 21;
-  localparam int STATUS_WIDTH = 114;
+  localparam int STATUS_WIDTH = 115;
 
   // Both sides of both crossings restart on either reset
   logic ring_side_rst_n;
@@ -248,14 +249,15 @@
     end
   end
 
-  // Snapshot layout: k1, k2, refused count, alarm counts 3 to 0, busy, seeded
+  // Snapshot layout: egress fault, k1, k2, refused count, alarm counts 3 to 0,
+  // busy, seeded
   always_comb begin
     read_data = '0;
     case (served_addr)
       ADDR_CTX_ENABLE    : read_data = ctx_enable_ring;
       ADDR_K1_VALID      : read_data = snapshot[113:98];
       ADDR_K2_VALID      : read_data = snapshot[97:82];
-      ADDR_STATUS        : read_data = {13'b0, reporting, snapshot[1], snapshot[0]};
+      ADDR_STATUS        : read_data = {12'b0, snapshot[114], reporting, snapshot[1], snapshot[0]};
       ADDR_ALARM_COUNT0  : read_data = snapshot[17:2];
       ADDR_ALARM_COUNT1  : read_data = snapshot[33:18];
       ADDR_ALARM_COUNT2  : read_data = snapshot[49:34];
@@ -355,6 +357,7 @@
     end
   end
 
-  assign status_source = {k1_valid, k2_valid, count[4], count[3], count[2], count[1], count[0], busy, seeded};
+  assign status_source = {egress_fault, k1_valid, k2_valid, count[4], count[3], count[2], count[1], count[0], busy,
+                          seeded};
 
 endmodule
--- a/rtl/echidna_smru.sv
+++ b/rtl/echidna_smru.sv
@@ -21,6 +21,7 @@
 
   input  logic [15:0]  ctx_enable,
   input  logic [15:0]  ctx_inflight,
+  input  logic         hold_keys,
   output logic [15:0]  k1_valid,
   output logic [15:0]  k2_valid,
 
@@ -220,7 +221,7 @@
 
   // Ready follows a word that has already waited one cycle, so the context
   // check always sees the context of the word that it accepts.
-  assign key_ready_next = running & mask_valid & ~key_job & key_valid & ~key_accept & ~ctx_busy;
+  assign key_ready_next = running & mask_valid & ~key_job & key_valid & ~key_accept & ~ctx_busy & ~hold_keys;
 
   assign key_complete = key_accept & ~load_dropping & (load_count == 4'd11) & key_last;
   assign key_store    = key_accept & ~load_dropping;
