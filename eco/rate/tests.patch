--- a/tb/echidna_lane_tb.sv
+++ b/tb/echidna_lane_tb.sv
@@ -15,19 +15,20 @@
   localparam int OUTPUT_EDGE   = LATENCY - 1;   // handshake edge to output register edge
   localparam int SLOTS         = 5;
   localparam int ROUND_CYCLES  = 160;
-  localparam int BLOCK_CYCLES  = 32;
-  localparam int SPLIT_CYCLES  = 32;
+  localparam int SPLIT_BYTES   = 32;
+  localparam int HELD_MAX      = 36;
+  localparam int ACCEPT_GAP    = 2 * SPLIT_BYTES - HELD_MAX;
+  localparam int SIX_SPAN      = 160;
+  localparam int SEVEN_SPAN    = 188;
+  localparam int FLIGHT_MAX    = 6;
+  localparam int RECOVERY_CYCLES = 160;
+  localparam int READY_DEPTH   = 1024;
   localparam int PHASE_WAIT    = SLOTS - 1;
   localparam int KEY_LOAD_MAX  = ROUND_CYCLES + 32 * SLOTS + 4;
   localparam int STALL_LIMIT   = 1000;
   localparam int ERROR_LIMIT   = 20;
   localparam int WATCHDOG_CYCLES = 60000;
 
-  // A mask byte sampled at edge e enters the pin register at e and the split
-  // register at e + 1, so a block accepted at edge E can only hold bytes
-  // sampled up to E - 2.
-  localparam int MASK_LATENCY  = 2;
-
   // ==========================================================================
   // Clock and device under test
   // ==========================================================================
@@ -128,6 +129,10 @@
   bit              block_driven = 1'b0;
   int              valid_start = 0;
   int              gap_percent = 0;
+  int              idle_max = 0;
+  int              idle_until = 0;
+  int              pause_at = -1;
+  int              pause_length = 0;
   int              waiting_cycles = 0;
   pending_result_t results [$];
 
@@ -146,24 +151,28 @@
   int          load_count = 0;
   int          last_write_edge = -1000;
   int          key_wait_cycles = 0;
-  bit          write_pending_seen = 1'b0;
   bit          write_buffered = 1'b0;
   int          write_buffered_edge = 0;
   int          slots_full_edge = -1;
   int          withheld_slot = -1;
+  int          kept_slot = -1;
+  bit          ready_history [READY_DEPTH] = '{default: 1'b0};
   int          write_done_edge = -1000;
   int          blocks_during_load = 0;
 
   // masks
   int mask_percent = 100;
-  int mask_total = 0;
-  int mask_history [8];
-  int mask_mark = 0;
-  int mask_ready_edge = -1;
+  bit mask_low = 1'b0;
+  bit mask_pending = 1'b0;
+  bit mask_seen = 1'b0;
+  int held_bytes = 0;
+  int held_ready_edge = -1;
+  int carried_bytes = 0;
   int accept_history [$];
   bit expect_no_ready = 1'b0;
   longint split_bits_supplied = 0;
   longint split_bits_consumed = 0;
+  longint split_bits_dropped = 0;
 
   // output link
   bit out_ready_target = 1'b1;
@@ -191,6 +200,21 @@
   int rate_gap_min = 1 << 30;
   int exact_accepts = 0;
 
+  // admission figures
+  int held_peak = 0;
+  int accept_gap_min = 1 << 30;
+  int accept_gap_max = 0;
+  int accepts_on_spares = 0;
+  int accepts_at_cap = 0;
+  int slot_waits = 0;
+  int accepts_after_gap = 0;
+  int accepts_after_withheld = 0;
+  int withheld_turns = 0;
+  int late_mask_rises = 0;
+  int write_hold_edge = -1000;
+  int disturbed_edge = 0;
+  int steady_cycles = 0;
+
   // ==========================================================================
   // Failure reporting
   // ==========================================================================
@@ -207,6 +231,18 @@
       if (errors == 0)
         fail("run ended with blocks outstanding");
     $display("FIGURE cycles %0d", edge_count);
+    $display("FIGURE lane_accept_gap_min %0d", accepted_blocks > 1 ? accept_gap_min : 0);
+    $display("FIGURE lane_accept_gap_max %0d", accept_gap_max);
+    $display("FIGURE lane_held_bytes_max %0d", held_peak);
+    $display("FIGURE lane_accepts_on_spares %0d", accepts_on_spares);
+    $display("FIGURE lane_accepts_at_cap %0d", accepts_at_cap);
+    $display("FIGURE lane_slot_waits %0d", slot_waits);
+    $display("FIGURE lane_accepts_after_input_gap %0d", accepts_after_gap);
+    $display("FIGURE lane_withheld_turns %0d", withheld_turns);
+    $display("FIGURE lane_accepts_after_withheld_turn %0d", accepts_after_withheld);
+    $display("FIGURE lane_late_mask_rises %0d", late_mask_rises);
+    $display("FIGURE lane_mask_bytes_dropped %0d", split_bits_dropped / 8);
+    $display("FIGURE lane_steady_cycles %0d", steady_cycles);
     $display("SUMMARY test=%s seed=%0d accepted=%0d checked=%0d exact=%0d alarms=%0d errors=%0d",
              test_name, seed, accepted_blocks, checked_results, exact_accepts, alarm_count, errors);
     if (errors == 0) begin
@@ -230,12 +266,19 @@
     return {$urandom, $urandom, $urandom, $urandom};
   endfunction
 
-  function automatic int mask_count_at(input int at_edge);
-    return mask_history[at_edge & 7];
+  function automatic bit accepted_at(input int at_edge);
+    foreach (accept_history[i])
+      if (accept_history[i] == at_edge)
+        return 1'b1;
+    return 1'b0;
   endfunction
 
-  function automatic bit mask_ready(input int at_edge);
-    return mask_count_at(at_edge - MASK_LATENCY) - mask_mark >= SPLIT_CYCLES;
+  function automatic int accepts_since(input int first_edge);
+    int count = 0;
+    foreach (accept_history[i])
+      if (accept_history[i] >= first_edge)
+        count++;
+    return count;
   endfunction
 
   // A slot is busy from the accept edge until 160 edges later.
@@ -278,15 +321,17 @@
     write_buffered = 1'b0;
     slots_full_edge = -1;
     withheld_slot = -1;
+    kept_slot = -1;
     load_active = 1'b0;
     load_last_sent = 1'b0;
     waiting_cycles = 0;
+    idle_until = 0;
     key_wait_cycles = 0;
-    mask_total = 0;
-    mask_mark = 0;
-    mask_ready_edge = -1;
-    foreach (mask_history[i])
-      mask_history[i] = 0;
+    mask_pending = 1'b0;
+    mask_seen = 1'b0;
+    held_bytes = 0;
+    held_ready_edge = -1;
+    carried_bytes = 0;
     foreach (in_flight[i])
       in_flight[i] = 0;
     foreach (context_usable[i])
@@ -303,34 +348,74 @@
     pending_result_t entry;
     int start = valid_start;
 
-    if (!mask_ready(at_edge))
-      fail($sformatf("block accepted with %0d of %0d split mask cycles since the previous accept",
-                     mask_count_at(at_edge - MASK_LATENCY) - mask_mark, SPLIT_CYCLES));
+    if (held_bytes < SPLIT_BYTES)
+      fail($sformatf("block accepted with %0d of %0d mask bytes held at the edge before",
+                     held_bytes, SPLIT_BYTES));
     if (!slot_free(at_edge))
       fail("block accepted into a slot that still holds a block");
     if (!context_usable[current_block.ctx])
       fail($sformatf("bench sent a block of context %0d without a key", current_block.ctx));
 
-    // Without a pending key write the accept edge is fully determined.
-    if (mask_ready_edge > start)
-      start = mask_ready_edge;
-    if (!write_pending_seen && mask_ready_edge >= 0) begin
+    // Unless a key write may withhold a turn, the accept edge follows from the
+    // held bytes and the slots alone. Otherwise it is the first turn that the
+    // write rule leaves open.
+    if (held_ready_edge > start)
+      start = held_ready_edge;
+    if (held_ready_edge >= 0 && write_hold_edge < start) begin
       int predicted = start;
       while (!slot_free(predicted) && predicted < start + SLOTS)
         predicted++;
       if (at_edge != predicted)
-        fail($sformatf("block accepted at edge %0d, expected %0d (masks ready %0d, valid from %0d)",
-                       at_edge, predicted, mask_ready_edge, valid_start));
+        fail($sformatf("block accepted at edge %0d, expected %0d (32 mask bytes held from edge %0d, valid from %0d)",
+                       at_edge, predicted, held_ready_edge - 1, valid_start));
+      else
+        exact_accepts++;
+    end else if (at_edge - valid_start < READY_DEPTH) begin
+      int predicted = valid_start;
+      while (predicted < at_edge && !ready_history[predicted % READY_DEPTH])
+        predicted++;
+      if (at_edge != predicted || !ready_history[at_edge % READY_DEPTH])
+        fail($sformatf("block accepted at edge %0d during a key write, expected %0d (valid from %0d, kept slot %0d)",
+                       at_edge, predicted, valid_start, kept_slot));
       else
         exact_accepts++;
     end
 
+    // handshake spacing
+    if (accept_history.size() != 0) begin
+      int gap = at_edge - accept_history[$];
+      if (gap < ACCEPT_GAP)
+        fail($sformatf("handshakes %0d cycles apart, at least %0d expected", gap, ACCEPT_GAP));
+      if (gap < accept_gap_min)
+        accept_gap_min = gap;
+      if (gap > accept_gap_max)
+        accept_gap_max = gap;
+    end
+    if (accept_history.size() >= 5 && at_edge - accept_history[$ - 4] < SIX_SPAN)
+      fail($sformatf("six handshakes within %0d cycles", at_edge - accept_history[$ - 4]));
+    if (accept_history.size() >= 6 && at_edge - accept_history[$ - 5] < SEVEN_SPAN)
+      fail($sformatf("seven handshakes within %0d cycles", at_edge - accept_history[$ - 5]));
+
+    // how the accept was reached
+    if (held_ready_edge >= 0 && at_edge > start)
+      slot_waits++;
+    if (held_ready_edge >= 0 && held_ready_edge < valid_start)
+      accepts_after_gap++;
+    if (held_bytes > SPLIT_BYTES && write_hold_edge >= start)
+      accepts_after_withheld++;
+    if (carried_bytes > 0)
+      accepts_on_spares++;
+    if (held_bytes == HELD_MAX)
+      accepts_at_cap++;
+
     entry.due = at_edge + OUTPUT_EDGE;
     entry.accepted = at_edge;
     entry.ctx = current_block.ctx;
     entry.expected = crypt_rk(context_keys[current_block.ctx], current_block.data, current_block.dir);
     results.push_back(entry);
     in_flight[current_block.ctx]++;
+    if (results.size() > FLIGHT_MAX)
+      fail($sformatf("%0d blocks in flight", results.size()));
 
     if (rate_window) begin
       if (rate_last >= 0) begin
@@ -354,20 +439,64 @@
     if (busy_slots(at_edge) == SLOTS && write_buffered && write_buffered_edge <= at_edge - 2
         && slots_full_edge < 0)
       slots_full_edge = at_edge;
-    mask_mark = mask_count_at(at_edge - MASK_LATENCY);
-    split_bits_consumed += 256;
-    mask_ready_edge = -1;
-    write_pending_seen = load_active;
+
+    // the 32 oldest bytes go to the split, the spares stay for the next block
+    carried_bytes = held_bytes > SPLIT_BYTES ? held_bytes - SPLIT_BYTES : 0;
+    held_bytes = carried_bytes;
+    held_ready_edge = -1;
+    split_bits_consumed += 8 * SPLIT_BYTES;
+    if (idle_max > 0)
+      idle_until = at_edge + random_range(0, idle_max);
+    if (accepted_blocks == pause_at)
+      idle_until = at_edge + pause_length;
+    if (split_bits_consumed > split_bits_supplied - split_bits_dropped)
+      fail($sformatf("%0d split mask bits consumed, %0d supplied and %0d of them dropped",
+                     split_bits_consumed, split_bits_supplied, split_bits_dropped));
     accepted_blocks++;
     current_valid = 1'b0;
     waiting_cycles = 0;
   endfunction
 
+  // A mask byte sampled at edge e is held from edge e + 1, so a block
+  // accepted at edge E can only use bytes sampled up to E - 2. The byte joins
+  // after the handshake of edge e + 1 has taken its 32, and is dropped only if
+  // 36 remain.
+  function automatic void count_mask_byte(input int at_edge);
+    if (mask_pending) begin
+      split_bits_supplied += 8;
+      if (held_bytes < HELD_MAX)
+        held_bytes++;
+      else
+        split_bits_dropped += 8;
+    end
+    if (held_bytes > held_peak)
+      held_peak = held_bytes;
+    if (held_bytes >= SPLIT_BYTES && held_ready_edge < 0)
+      held_ready_edge = at_edge + 1;
+  endfunction
+
+  // With masks and a block in every cycle and no key write held, every
+  // window of 160 cycles from 160 cycles after the last disturbance holds
+  // five accepts, so the pattern repeats every 160 cycles.
+  function automatic void check_steady_rate(input int at_edge);
+    bit accepted = accepted_at(at_edge);
+
+    if (at_edge - ROUND_CYCLES < disturbed_edge + RECOVERY_CYCLES)
+      return;
+    steady_cycles++;
+    if (accepted != accepted_at(at_edge - ROUND_CYCLES))
+      fail($sformatf("accept pattern not repeated after %0d cycles: %0s at edge %0d, %0s at edge %0d (steady from edge %0d)",
+                     ROUND_CYCLES, accepted ? "accept" : "none", at_edge,
+                     accepted ? "none" : "accept", at_edge - ROUND_CYCLES, disturbed_edge + RECOVERY_CYCLES));
+    else if (accepted && accepts_since(at_edge - ROUND_CYCLES + 1) != SLOTS)
+      fail($sformatf("%0d accepts in the %0d cycles up to edge %0d, expected %0d",
+                     accepts_since(at_edge - ROUND_CYCLES + 1), ROUND_CYCLES, at_edge, SLOTS));
+  endfunction
+
   function automatic void write_accepted(input int at_edge);
     last_write_edge = at_edge;
     write_buffered = 1'b1;
     write_buffered_edge = at_edge;
-    write_pending_seen = 1'b1;
     if (current_write.last)
       load_last_sent = 1'b1;
     write_valid = 1'b0;
@@ -429,29 +558,51 @@
 
   function automatic void check_ready(input int at_edge);
     int next_edge = at_edge + 1;
+    int turn = next_edge % SLOTS;
+    bit buffered = write_buffered && kw_ready !== 1'b1;
+    bit turn_free = slot_free(next_edge);
+    bit withheld = buffered && (kept_slot < 0 || kept_slot == turn);
+    bit ready_expected = turn_free && held_bytes >= SPLIT_BYTES && !withheld;
+
+    ready_history[next_edge % READY_DEPTH] = ready_expected;
 
     if (in_ready === 1'b1) begin
       if (expect_no_ready)
         fail("in_ready rose while masks were never valid");
-      if (!mask_ready(next_edge))
-        fail($sformatf("in_ready high with %0d of %0d split mask cycles",
-                       mask_count_at(next_edge - MASK_LATENCY) - mask_mark, SPLIT_CYCLES));
+      if (held_bytes < SPLIT_BYTES)
+        fail($sformatf("in_ready high with %0d of %0d mask bytes held", held_bytes, SPLIT_BYTES));
       if (!slot_free(next_edge))
         fail("in_ready high in the turn of a busy slot");
     end else if (in_ready !== 1'b0) begin
       fail("in_ready unknown");
-    end else if (mask_ready(next_edge) && slot_free(next_edge)) begin
+    end else if (held_bytes >= SPLIT_BYTES && slot_free(next_edge)) begin
       // a free slot is withheld: only the one kept for a buffered write may be
       if (write_buffered) begin
+        withheld_turns++;
         if (withheld_slot < 0)
           withheld_slot = next_edge % SLOTS;
         else if (withheld_slot != next_edge % SLOTS)
           fail($sformatf("in_ready withheld for slots %0d and %0d during one key write",
                          withheld_slot, next_edge % SLOTS));
       end else if (next_edge > write_done_edge + SLOTS) begin
-        fail("in_ready low with a free slot and a full split register");
+        fail($sformatf("in_ready low in a free slot turn with %0d mask bytes held", held_bytes));
       end
     end
+    if (write_buffered || next_edge <= write_done_edge + SLOTS)
+      write_hold_edge = next_edge;
+
+    // exact in_ready, with the slot kept for a key write
+    if (in_ready !== ready_expected && (in_ready === 1'b0 || in_ready === 1'b1))
+      fail($sformatf("in_ready %b in the turn of slot %0d, expected %b (slot %0s, %0d mask bytes held, write %0s, kept slot %0d)",
+                     in_ready, turn, ready_expected, turn_free ? "free" : "busy", held_bytes,
+                     buffered ? "buffered" : "not buffered", kept_slot));
+
+    // The first free turn while a write is buffered keeps its slot, which is
+    // released in its own turn once no write is buffered.
+    if (buffered && turn_free && kept_slot < 0)
+      kept_slot = turn;
+    else if (!buffered && kept_slot == turn)
+      kept_slot = -1;
 
     if (kw_ready !== 1'b0 && kw_ready !== 1'b1)
       fail("kw_ready unknown");
@@ -481,25 +632,27 @@
 
     // edge events
     if (judging && !reset_at_edge) begin
-      if (mask_ready_edge < 0 && mask_ready(edge_count))
-        mask_ready_edge = edge_count;
       if (attempt && (in_ready_seen || kw_ready_seen))
         fail("handshake accepted in reset or in the first cycle after");
       if (block_driven && in_ready_seen)
         input_accepted(edge_count);
       if (write_driven && kw_ready_seen)
         write_accepted(edge_count);
-      if (mask_valid) begin
-        mask_total++;
-        split_bits_supplied += 8;
-      end
+      count_mask_byte(edge_count);
+      mask_pending = mask_valid;
+      if (mask_valid && !mask_seen && current_valid)
+        late_mask_rises++;
+      mask_seen = mask_seen || mask_valid;
+      if (!block_driven || !mask_valid || write_buffered)
+        disturbed_edge = edge_count;
+      else
+        check_steady_rate(edge_count);
+    end else begin
+      disturbed_edge = edge_count;
     end
-    mask_history[edge_count & 7] = mask_total;
     for (int i = 3; i > 0; i--)
       out_ready_history[i] = out_ready_history[i - 1];
     out_ready_history[0] = out_ready;
-    if (load_active)
-      write_pending_seen = 1'b1;
 
     // outputs
     if (judging) begin
@@ -562,12 +715,11 @@
     end
 
     // input link
-    if (!current_valid && send_queue.size() != 0 && int'($urandom_range(99)) >= gap_percent) begin
+    if (!current_valid && send_queue.size() != 0 && edge_count >= idle_until
+        && int'($urandom_range(99)) >= gap_percent) begin
       current_block = send_queue.pop_front();
       current_valid = 1'b1;
       valid_start = edge_count + 1;
-      if (write_valid || load_active)
-        write_pending_seen = 1'b1;
     end
     block_driven = current_valid;
     in_valid <= current_valid || attempt;
@@ -586,7 +738,7 @@
     kw_data  <= write_valid ? current_write.data : {$urandom, $urandom, $urandom};
 
     // masks
-    mask_valid <= int'($urandom_range(99)) < mask_percent;
+    mask_valid <= int'($urandom_range(99)) < mask_percent && !mask_low;
     mask_data  <= {$urandom, $urandom};
 
     // output ready changes only away from a result
@@ -609,12 +761,15 @@
   endtask
 
   // The reset is asserted at a random point of the cycle and held for
-  // `length` edges. Traffic in flight is discarded.
-  task automatic apply_reset(input int length);
+  // `length` edges. Traffic in flight is discarded. With `late_masks` the
+  // masks stay off from the reset on until the test sets mask_low again, so
+  // that mask_valid never falls outside a reset.
+  task automatic apply_reset(input int length, input bit late_masks = 1'b0);
     @(posedge clk);
     #(period_ns * (0.05 + 0.4 * real'($urandom_range(100)) / 100.0));
     rst_n = 1'b0;
     clear_traffic();
+    mask_low = late_masks;
     release_edge = 1 << 30;
     #(period_ns * 0.01);
     check_reset_outputs();
@@ -716,8 +871,26 @@
       $display("FIGURE lane_cycles_per_block %0d", span / (rate_blocks - 1));
       $display("FIGURE lane_bits_per_kcycle %0d", 128 * 1000 * (rate_blocks - 1) / span);
       $display("FIGURE lane_latency_cycles %0d", LATENCY);
-      if (rate_gap_min != BLOCK_CYCLES || rate_gap_max != BLOCK_CYCLES)
-        fail($sformatf("block spacing %0d to %0d cycles, expected %0d", rate_gap_min, rate_gap_max, BLOCK_CYCLES));
+      $display("FIGURE lane_block_gap_min %0d", rate_gap_min);
+      $display("FIGURE lane_block_gap_max %0d", rate_gap_max);
+      if (steady_cycles == 0)
+        fail("workload never ran 160 cycles past its recovery time");
+    end
+
+    // A pause of 32 to 35 cycles after one of the first blocks of a stream
+    // leaves the slots in an order that needs the spares to get back to five
+    // blocks in 160 cycles.
+    begin
+      int steady_before = steady_cycles;
+      pause_at = accepted_blocks + random_range(0, 1);
+      pause_length = random_range(32, 35);
+      queue_blocks(30, contexts);
+      drain();
+      pause_at = -1;
+      $display("FIGURE lane_pause_cycles %0d", pause_length);
+      $display("FIGURE lane_steady_cycles_after_pause %0d", steady_cycles - steady_before);
+      if (steady_cycles == steady_before)
+        fail("stream after the pause never ran 160 cycles past its recovery time");
     end
   endtask
 
@@ -800,9 +973,10 @@
     mask_percent = 100;
 
     $display("FIGURE lane_split_bits_supplied %0d", split_bits_supplied);
+    $display("FIGURE lane_split_bits_dropped %0d", split_bits_dropped);
     $display("FIGURE lane_split_bits_consumed %0d", split_bits_consumed);
-    if (split_bits_consumed > split_bits_supplied)
-      fail("more split mask bits consumed than supplied");
+    if (split_bits_consumed > split_bits_supplied - split_bits_dropped)
+      fail("more split mask bits consumed than supplied and kept");
   endtask
 
   task automatic test_overrun();
@@ -855,9 +1029,14 @@
         load_key(1, random_block(), 1'b0);
         wait_cycles(random_range(20, 120));
       end
-      apply_reset(random_range(10, 14));
+      apply_reset(random_range(10, 14), 1'b1);
       foreach (contexts[i])
         load_key(contexts[i], random_block());
+
+      // masks rise with blocks already waiting
+      queue_blocks(random_range(1, 3), contexts);
+      wait_cycles(random_range(1, 50));
+      mask_low = 1'b0;
     end
     queue_blocks(20, contexts);
     drain();
@@ -870,6 +1049,7 @@
     for (int phase = 0; phase < 8; phase++) begin
       gap_percent = random_range(0, 60);
       mask_percent = random_range(85, 100);
+      idle_max = phase % 2 == 1 ? 40 : 0;
       queue_blocks(random_range(20, 40), contexts);
       if (phase % 3 == 2) begin
         int ctx = contexts[$urandom_range(contexts.size() - 1)];
@@ -885,6 +1065,7 @@
       drain();
     end
     gap_percent = 0;
+    idle_max = 0;
     mask_percent = 100;
   endtask
 
