--- a/tb/echidna_lane_tb.sv
+++ b/tb/echidna_lane_tb.sv
@@ -148,6 +148,7 @@
   round_keys_t load_keys;
   bit          load_stored = 1'b1;
   int          load_cycles_max = 0;
+  int          load_cycles_last = 0;
   int          load_count = 0;
   int          last_write_edge = -1000;
   int          key_wait_cycles = 0;
@@ -159,6 +160,12 @@
   bit          ready_history [READY_DEPTH] = '{default: 1'b0};
   int          write_done_edge = -1000;
   int          blocks_during_load = 0;
+  logic [4:0]  buffered_round = '0;
+  bit          load_open = 1'b0;
+  int          write_gap_max = 0;
+  int          write_idle_until = 0;
+  int          final_pause = -1;
+  int          load_gap_cycles = 0;
 
   // masks
   int mask_percent = 100;
@@ -210,6 +217,9 @@
   int accepts_after_gap = 0;
   int accepts_after_withheld = 0;
   int withheld_turns = 0;
+  int open_load_turns = 0;
+  int open_load_pauses = 0;
+  bit pause_counted = 1'b0;
   int late_mask_rises = 0;
   int write_hold_edge = -1000;
   int disturbed_edge = 0;
@@ -239,6 +249,8 @@
     $display("FIGURE lane_slot_waits %0d", slot_waits);
     $display("FIGURE lane_accepts_after_input_gap %0d", accepts_after_gap);
     $display("FIGURE lane_withheld_turns %0d", withheld_turns);
+    $display("FIGURE lane_open_load_turns %0d", open_load_turns);
+    $display("FIGURE lane_open_load_pauses %0d", open_load_pauses);
     $display("FIGURE lane_accepts_after_withheld_turn %0d", accepts_after_withheld);
     $display("FIGURE lane_late_mask_rises %0d", late_mask_rises);
     $display("FIGURE lane_mask_bytes_dropped %0d", split_bits_dropped / 8);
@@ -322,6 +334,8 @@
     slots_full_edge = -1;
     withheld_slot = -1;
     kept_slot = -1;
+    load_open = 1'b0;
+    write_idle_until = 0;
     load_active = 1'b0;
     load_last_sent = 1'b0;
     waiting_cycles = 0;
@@ -497,6 +511,17 @@
     last_write_edge = at_edge;
     write_buffered = 1'b1;
     write_buffered_edge = at_edge;
+    buffered_round = current_write.addr[4:0];
+    pause_counted = 1'b0;
+    if (write_gap_max > 0 && !current_write.last) begin
+      int gap = random_range(0, write_gap_max);
+      write_idle_until = at_edge + gap;
+      load_gap_cycles += gap;
+    end
+    if (final_pause >= 0 && current_write.addr[4:0] == 5'd30) begin
+      write_idle_until = at_edge + final_pause;
+      load_gap_cycles += final_pause;
+    end
     if (current_write.last)
       load_last_sent = 1'b1;
     write_valid = 1'b0;
@@ -561,7 +586,8 @@
     int turn = next_edge % SLOTS;
     bit buffered = write_buffered && kw_ready !== 1'b1;
     bit turn_free = slot_free(next_edge);
-    bit withheld = buffered && (kept_slot < 0 || kept_slot == turn);
+    bit kept_turn = kept_slot == turn;
+    bit withheld = buffered && (kept_slot < 0 || kept_turn) || load_open && kept_turn;
     bit ready_expected = turn_free && held_bytes >= SPLIT_BYTES && !withheld;
 
     ready_history[next_edge % READY_DEPTH] = ready_expected;
@@ -576,8 +602,9 @@
     end else if (in_ready !== 1'b0) begin
       fail("in_ready unknown");
     end else if (held_bytes >= SPLIT_BYTES && slot_free(next_edge)) begin
-      // a free slot is withheld: only the one kept for a buffered write may be
-      if (write_buffered) begin
+      // a free slot is withheld: only the one kept for a buffered write or
+      // an open load may be
+      if (write_buffered || load_open && kept_turn) begin
         withheld_turns++;
         if (withheld_slot < 0)
           withheld_slot = next_edge % SLOTS;
@@ -588,20 +615,28 @@
         fail($sformatf("in_ready low in a free slot turn with %0d mask bytes held", held_bytes));
       end
     end
-    if (write_buffered || next_edge <= write_done_edge + SLOTS)
+    if (write_buffered || load_open || kept_slot >= 0 || next_edge <= write_done_edge + SLOTS)
       write_hold_edge = next_edge;
 
+    // turns that only the open load withholds from a waiting block
+    if (turn_free && held_bytes >= SPLIT_BYTES && !buffered && load_open && kept_turn && current_valid) begin
+      open_load_turns++;
+      if (!pause_counted)
+        open_load_pauses++;
+      pause_counted = 1'b1;
+    end
+
     // exact in_ready, with the slot kept for a key write
     if (in_ready !== ready_expected && (in_ready === 1'b0 || in_ready === 1'b1))
-      fail($sformatf("in_ready %b in the turn of slot %0d, expected %b (slot %0s, %0d mask bytes held, write %0s, kept slot %0d)",
+      fail($sformatf("in_ready %b in the turn of slot %0d, expected %b (slot %0s, %0d mask bytes held, write %0s, load %0s, kept slot %0d)",
                      in_ready, turn, ready_expected, turn_free ? "free" : "busy", held_bytes,
-                     buffered ? "buffered" : "not buffered", kept_slot));
+                     buffered ? "buffered" : "not buffered", load_open ? "open" : "closed", kept_slot));
 
     // The first free turn while a write is buffered keeps its slot, which is
-    // released in its own turn once no write is buffered.
+    // released in its own turn once no write is buffered and no load is open.
     if (buffered && turn_free && kept_slot < 0)
       kept_slot = turn;
-    else if (!buffered && kept_slot == turn)
+    else if (!buffered && !load_open && kept_turn)
       kept_slot = -1;
 
     if (kw_ready !== 1'b0 && kw_ready !== 1'b1)
@@ -643,7 +678,7 @@
       if (mask_valid && !mask_seen && current_valid)
         late_mask_rises++;
       mask_seen = mask_seen || mask_valid;
-      if (!block_driven || !mask_valid || write_buffered)
+      if (!block_driven || !mask_valid || write_buffered || load_open)
         disturbed_edge = edge_count;
       else
         check_steady_rate(edge_count);
@@ -665,7 +700,8 @@
     end
 
     // A buffered write must keep one slot empty. The write reaches the SRAMs
-    // at most two edges before kw_ready is seen high again.
+    // at most two edges before kw_ready is seen high again. The load opens
+    // or closes with the round of the write made at this edge.
     if (write_buffered && kw_ready === 1'b1 && last_write_edge < edge_count) begin
       if (slots_full_edge >= 0 && slots_full_edge <= edge_count - 3)
         fail($sformatf("all slots filled at edge %0d while a key write from edge %0d waited",
@@ -674,6 +710,7 @@
       slots_full_edge = -1;
       withheld_slot = -1;
       write_done_edge = edge_count;
+      load_open = buffered_round != 5'd31;
     end
 
     // key load completion
@@ -685,10 +722,12 @@
       if (load_stored)
         context_keys[load_ctx] = load_keys;
       context_usable[load_ctx] = 1'b1;
+      load_cycles_last = duration;
       if (duration > load_cycles_max)
         load_cycles_max = duration;
-      if (duration > KEY_LOAD_MAX)
-        fail($sformatf("key load of context %0d took %0d cycles, limit %0d", load_ctx, duration, KEY_LOAD_MAX));
+      if (duration > KEY_LOAD_MAX + load_gap_cycles)
+        fail($sformatf("key load of context %0d took %0d cycles, limit %0d", load_ctx, duration,
+                       KEY_LOAD_MAX + load_gap_cycles));
     end
 
     // watchdogs
@@ -728,7 +767,7 @@
     in_dir   <= current_valid ? current_block.dir : 1'($urandom);
 
     // key write link
-    if (!write_valid && key_queue.size() != 0) begin
+    if (!write_valid && key_queue.size() != 0 && edge_count >= write_idle_until) begin
       current_write = key_queue.pop_front();
       write_valid = 1'b1;
     end
@@ -798,6 +837,7 @@
     load_last_sent = 1'b0;
     load_active = 1'b1;
     load_start = edge_count + 1;
+    load_gap_cycles = 0;
     for (int round = 0; round < 32; round++) begin
       key_write_t write;
       logic [31:0] share1 = $urandom;
@@ -939,8 +979,43 @@
     queue_blocks(10, streaming);
     drain();
 
-    if (load_count != 5)
-      fail($sformatf("%0d key loads completed, expected 5", load_count));
+    // Pauses of up to 40 cycles between the writes of a load, with blocks of
+    // two other contexts waiting throughout, leave the buffer empty across
+    // many turns of the kept slot.
+    begin
+      int open_turns_before = open_load_turns;
+      int open_pauses_before = open_load_pauses;
+      streaming = '{2, 3};
+      write_gap_max = 40;
+      fork
+        queue_blocks(40, streaming);
+        load_key(1, random_block());
+      join
+      write_gap_max = 0;
+      $display("FIGURE lane_paced_key_load_cycles %0d", load_cycles_last);
+      $display("FIGURE lane_paced_key_load_pause_cycles %0d", load_gap_cycles);
+      $display("FIGURE lane_paced_load_open_turns %0d", open_load_turns - open_turns_before);
+      $display("FIGURE lane_paced_load_open_pauses %0d", open_load_pauses - open_pauses_before);
+      if (open_load_pauses - open_pauses_before < 8)
+        fail($sformatf("a waiting block met the kept slot in %0d of the 31 pauses of the load, at least 8 expected",
+                       open_load_pauses - open_pauses_before));
+      streaming.push_back(1);
+      queue_blocks(20, streaming);
+      drain();
+    end
+
+    // Loads in an idle lane, with the last write held back by 0 to 4 cycles,
+    // so that the load closes once in every phase of the kept slot's turn.
+    for (int pause = 0; pause < SLOTS; pause++) begin
+      final_pause = pause;
+      load_key(4, random_block());
+    end
+    final_pause = -1;
+    queue_blocks(10, '{4});
+    drain();
+
+    if (load_count != 11)
+      fail($sformatf("%0d key loads completed, expected 11", load_count));
   endtask
 
   task automatic test_masks();
@@ -1025,11 +1100,14 @@
     for (int n = 0; n < 3; n++) begin
       queue_blocks(random_range(10, 30), contexts);
       wait_cycles(random_range(200, 700));
+      // a reset in the middle of a load with pauses
       if (n == 1) begin
+        write_gap_max = 30;
         load_key(1, random_block(), 1'b0);
         wait_cycles(random_range(20, 120));
       end
       apply_reset(random_range(10, 14), 1'b1);
+      write_gap_max = 0;
       foreach (contexts[i])
         load_key(contexts[i], random_block());
 
@@ -1057,6 +1135,7 @@
         foreach (contexts[i])
           if (contexts[i] != ctx)
             others.push_back(contexts[i]);
+        write_gap_max = phase == 5 ? 30 : 0;
         fork
           load_key(ctx, random_block());
           queue_blocks(random_range(5, 15), others);
@@ -1064,6 +1143,7 @@
       end
       drain();
     end
+    write_gap_max = 0;
     gap_percent = 0;
     idle_max = 0;
     mask_percent = 100;
