// ----------------------------------------------------------------------------
// echidna_lane_mask_tb.sv
// Lane mask bytes and block admission
// ----------------------------------------------------------------------------

module echidna_lane_mask_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SLOTS         = 5;
  localparam int SLOT_CYCLES   = 160;
  localparam int BLOCK_BYTES   = 32;
  localparam int HELD_MAX      = 36;
  localparam int TAKE_SPACING  = 28;
  localparam int SEVEN_SPAN    = 188;
  localparam int GAP_MAX       = 40;
  localparam int WAIT_MAX      = 4;
  localparam int RANDOM_CYCLES = 4000;
  localparam int ACCEPT_LIMIT  = 1000;
  localparam int CYCLE_LIMIT   = 80000;
  localparam int NEVER         = -1000000;

  // A new mask byte differs from every byte that a later block check could
  // confuse it with, so each byte of a block names exactly one logged byte.
  localparam int TAKEN_WINDOW  = 72;
  localparam int LOGGED_WINDOW = 8;

  // kw_ready only shows that the write has been made, and the kept slot is
  // released in its own turn after that, so in_ready is checked one way until
  // this many cycles after kw_ready rises. Under the rule of release 2.0
  // (+open_load) the slot is released only once no load is open, and until
  // then its turn is withheld and checked exactly. The load case checks
  // every cycle exactly, those with a write buffered included.
  localparam int RELEASE_MARGIN = 6;
  localparam int LAST_ROUND     = 31;

  // Loads while blocks stream: eight single loads and two pairs of contexts
  // back to back, with the shared round unit's spacing of nine cycles or
  // more between writes. During a load a waiting block needs one of the four
  // slots that are not kept, whose takes are at least 28 cycles apart, and
  // the split register fills at least 28 cycles after the last take, so no
  // block waits more than 160 - 3 x 28 - 28 cycles.
  localparam int LOAD_COUNT     = 12;
  localparam int LOAD_SPACING   = 9;
  localparam int LOAD_STRETCH   = 4;
  localparam int LOAD_SETTLE    = 400;
  localparam int LOAD_WAIT_MAX  = SLOT_CYCLES - 4 * TAKE_SPACING;

  // ==========================================================================
  // Clock and device under test
  // ==========================================================================

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n      = 1'b0;
  logic         in_valid   = 1'b0;
  logic [127:0] in_data    = '0;
  logic [3:0]   in_ctx     = '0;
  logic         in_dir     = 1'b0;
  logic         mask_valid = 1'b0;
  logic [63:0]  mask_data  = '0;
  logic         kw_valid   = 1'b0;
  logic [8:0]   kw_addr    = '0;
  logic [95:0]  kw_data    = '0;

  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_error;
  logic         kw_ready;
  logic         alarm;
  logic [5:0]   scan_out;

  echidna_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (6'b0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_ctx     (in_ctx),
    .in_dir     (in_dir),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .out_error  (out_error),
    .mask_valid (mask_valid),
    .mask_data  (mask_data),
    .kw_valid   (kw_valid),
    .kw_ready   (kw_ready),
    .kw_addr    (kw_addr),
    .kw_data    (kw_data),
    .alarm      (alarm)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {PENDING, HELD, DROPPED, TAKEN, CLEARED} byte_state_t;

  int unsigned seed      = 1;
  bit          trace     = 1'b0;
  bit          open_rule = 1'b0;
  int          report    = 40;
  int          errors    = 0;
  int          cycle     = 0;

  // requests for the next cycle
  bit          want_reset = 1'b1;
  bit          want_valid = 1'b0;
  bit          want_masks = 1'b0;
  bit          want_write = 1'b0;
  logic [8:0]  write_addr = '0;
  logic [95:0] write_data = '0;

  // results of the last cycle
  bit accepted     = 1'b0;
  bit written      = 1'b0;
  bit reset_before = 1'b1;

  // byte log
  logic [7:0]  log_value [$];
  int          log_cycle [$];
  byte_state_t log_state [$];
  int          log_block [$];

  // held-byte and slot model
  int held [$];
  int pin = -1;
  int recent_taken [$];
  int last_take [SLOTS];
  int takes [$];
  int blocks = 0;

  // block whose masks are read after its accept edge
  bit check_due = 1'b0;
  int check_block;
  int check_cycle;
  int expected_bytes [BLOCK_BYTES];

  // sequence results
  int first_mask    = 0;
  int accept_at     = -1;
  bit script_passed = 1'b0;

  // key writes
  bit         write_buffered = 1'b0;
  int         exempt_until   = NEVER;
  logic [4:0] buffered_round = '0;
  bit         load_open      = 1'b0;
  int         kept_slot      = -1;

  // loads while blocks stream
  bit load_case    = 1'b0;
  bit release_due  = 1'b0;
  int close_cycle  = 0;
  int load_errors  = 0;
  int load_first   = 0;

  // disturbances, waits and gaps
  int last_disturbance = 0;
  int wait_start       = -1;
  bit wait_clean       = 1'b0;
  int low_run          = 0;
  bit valid_seen       = 1'b0;

  // counts
  int wait_count [WAIT_MAX + 2];
  int gap_count [GAP_MAX + 1];
  int strict_checks     = 0;
  int loose_checks      = 0;
  int masks_checked     = 0;
  int bytes_logged      = 0;
  int bytes_dropped     = 0;
  int bytes_cleared     = 0;
  int bytes_reused      = 0;
  int bytes_unknown     = 0;
  int dropped_used      = 0;
  int blocks_wrong      = 0;
  int ready_mismatches  = 0;
  int takes_at_max      = 0;
  int recovery_checks   = 0;
  int writes_split_full = 0;
  int held36_runs       = 0;
  int wait_runs [WAIT_MAX + 1];
  int write_full_runs   = 0;
  int collision_runs    = 0;
  int write_stream_runs = 0;
  int reset_fill_runs   = 0;
  int reset_spare_runs  = 0;
  int first_ready_runs  = 0;
  int gap_runs          = 0;
  int random_cycles     = 0;
  int random_writes     = 0;
  int random_resets     = 0;
  int load_turns        = 0;
  int loads_closed      = 0;
  int loads_streamed    = 0;
  int stream_closes     = 0;
  int stream_turns      = 0;
  int stream_checks     = 0;
  int stream_blocks     = 0;
  int stream_recovery   = 0;
  int slots_returned    = 0;
  int returned_taken    = 0;
  int slots_kept_on     = 0;
  int release_least     = NEVER;
  int release_most      = 0;
  int longest_load_wait = 0;
  int last_phases [SLOTS];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    if (errors <= report)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string byte_name(input int index);
    if (index < 0)
      return "no byte";
    return $sformatf("byte %02h of cycle %0d", log_value[index], log_cycle[index]);
  endfunction

  // ==========================================================================
  // Held-byte and slot model
  // ==========================================================================

  function automatic bit slot_free(input int at);
    return at - last_take[at % SLOTS] >= SLOT_CYCLES;
  endfunction

  function automatic bit ready_predicted(input int at);
    return !reset_before && held.size() >= BLOCK_BYTES && slot_free(at);
  endfunction

  function automatic void clear_model();
    foreach (held[i]) begin
      log_state[held[i]] = CLEARED;
      bytes_cleared++;
    end
    held.delete();
    if (pin >= 0) begin
      log_state[pin] = CLEARED;
      bytes_cleared++;
    end
    pin = -1;
    takes.delete();
    foreach (last_take[s])
      last_take[s] = NEVER;
    check_due      = 1'b0;
    write_buffered = 1'b0;
    exempt_until   = NEVER;
    load_open      = 1'b0;
    kept_slot      = -1;
    release_due    = 1'b0;
    wait_start     = -1;
    low_run        = 0;
    valid_seen     = 1'b0;
  endfunction

  // The new byte differs from the held bytes, the byte in the pin register,
  // the bytes of the latest blocks and the last few logged bytes. Zero is
  // never sent, so that a cleared register byte cannot pass for a mask byte.
  function automatic logic [7:0] fresh_byte();
    bit          taken [256];
    logic [7:0]  value;
    taken[0] = 1'b1;
    foreach (held[i])
      taken[log_value[held[i]]] = 1'b1;
    if (pin >= 0)
      taken[log_value[pin]] = 1'b1;
    foreach (recent_taken[i])
      taken[log_value[recent_taken[i]]] = 1'b1;
    for (int i = log_value.size() - LOGGED_WINDOW; i < log_value.size(); i++)
      if (i >= 0)
        taken[log_value[i]] = 1'b1;
    do
      value = 8'($urandom);
    while (taken[value]);
    return value;
  endfunction

  function automatic int log_byte(input logic [7:0] value);
    log_value.push_back(value);
    log_cycle.push_back(cycle);
    log_state.push_back(PENDING);
    log_block.push_back(-1);
    bytes_logged++;
    return log_value.size() - 1;
  endfunction

  function automatic void take(input int held_before);
    blocks++;
    if (held_before < BLOCK_BYTES)
      fail($sformatf("block %0d taken with %0d bytes held", blocks, held_before));
    if (held_before == HELD_MAX)
      takes_at_max++;
    for (int n = 0; n < BLOCK_BYTES; n++) begin
      if (held.size() > 0) begin
        expected_bytes[n] = held.pop_front();
        log_state[expected_bytes[n]] = TAKEN;
        recent_taken.push_back(expected_bytes[n]);
        if (recent_taken.size() > TAKEN_WINDOW)
          void'(recent_taken.pop_front());
      end else begin
        expected_bytes[n] = -1;
      end
    end
    check_due   = 1'b1;
    check_block = blocks;
    check_cycle = cycle;
  endfunction

  function automatic void check_spacing();
    int count = takes.size();
    int now   = takes[count - 1];
    if (count >= 2 && now - takes[count - 2] < TAKE_SPACING)
      fail($sformatf("takes at cycles %0d and %0d are less than %0d apart",
                     takes[count - 2], now, TAKE_SPACING));
    if (count >= 6 && now - takes[count - 6] < SLOT_CYCLES)
      fail($sformatf("six takes within %0d cycles (from cycle %0d)", now - takes[count - 6],
                     takes[count - 6]));
    if (count >= 7 && now - takes[count - 7] < SEVEN_SPAN)
      fail($sformatf("seven takes within %0d cycles (from cycle %0d)", now - takes[count - 7],
                     takes[count - 7]));

    // five takes in every 160 cycles from 160 cycles after a disturbance
    if (count >= 6 && takes[count - 6] >= last_disturbance + SLOT_CYCLES) begin
      recovery_checks++;
      if (now - takes[count - 6] != SLOT_CYCLES)
        fail($sformatf("takes at cycles %0d and %0d are five apart but %0d cycles, %0d after the last disturbance at %0d",
                       takes[count - 6], now, now - takes[count - 6],
                       takes[count - 6] - last_disturbance, last_disturbance));
    end
  endfunction

  // ==========================================================================
  // Mask check of an accepted block
  // ==========================================================================

  // Each byte of the block is traced to the one logged byte of its value
  // among the candidates, and then compared with the byte the rule expects.
  function automatic void check_masks();
    logic [255:0] masks;
    int           candidate [int];
    int           pool [$];
    int           wrong    = 0;
    int           first    = -1;
    int           got_first;
    logic [7:0]   value;
    int           index;

    masks = {dut.block_share2, dut.block_share1};
    pool  = recent_taken;
    foreach (held[i])
      pool.push_back(held[i]);
    if (pin >= 0)
      pool.push_back(pin);
    for (int i = log_value.size() - LOGGED_WINDOW; i < log_value.size(); i++)
      if (i >= 0)
        pool.push_back(i);
    foreach (pool[i]) begin
      if (candidate.exists(int'(log_value[pool[i]])) && candidate[int'(log_value[pool[i]])] != pool[i])
        fail($sformatf("bench: %s and %s share a value", byte_name(pool[i]),
                       byte_name(candidate[int'(log_value[pool[i]])])));
      candidate[int'(log_value[pool[i]])] = pool[i];
    end

    for (int n = 0; n < BLOCK_BYTES; n++) begin
      value = masks[255 - 8 * n -: 8];
      index = candidate.exists(int'(value)) ? candidate[int'(value)] : -1;
      if (index < 0) begin
        bytes_unknown++;
        fail($sformatf("block %0d (cycle %0d) byte %0d is %02h, no recent mask byte",
                       check_block, check_cycle, n, value));
      end else begin
        if (log_state[index] == DROPPED) begin
          dropped_used++;
          fail($sformatf("block %0d (cycle %0d) byte %0d uses the dropped %s",
                         check_block, check_cycle, n, byte_name(index)));
        end
        if (log_block[index] >= 0) begin
          bytes_reused++;
          fail($sformatf("block %0d (cycle %0d) byte %0d reuses %s of block %0d",
                         check_block, check_cycle, n, byte_name(index), log_block[index]));
        end else begin
          log_block[index] = check_block;
        end
      end
      if (index != expected_bytes[n] || expected_bytes[n] < 0) begin
        wrong++;
        if (first < 0) begin
          first     = n;
          got_first = index;
        end
      end
    end

    masks_checked++;
    if (wrong > 0) begin
      blocks_wrong++;
      fail($sformatf("block %0d (cycle %0d): %0d mask bytes differ, byte %0d is %s, expected %s",
                     check_block, check_cycle, wrong, first,
                     got_first < 0 ? $sformatf("%02h", masks[255 - 8 * first -: 8]) : byte_name(got_first),
                     byte_name(expected_bytes[first])));
    end
    check_due = 1'b0;
  endfunction

  // ==========================================================================
  // One cycle
  // ==========================================================================

  // Inputs change at the falling edge. The model then advances to the state
  // after the rising edge that closes the cycle.
  task automatic tick();
    bit    predicted;
    bit    exempt;
    bit    disturbed;
    bit    made = 1'b0;
    bit    released = 1'b0;
    bit    kept_turn;
    bit    load_held;
    string load_note = "";
    bit    ready;
    bit    handshake;
    bit    write_handshake;
    int    held_before;
    int    new_byte = -1;

    @(negedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("timeout: cycle limit reached");
      finish_run();
      return;
    end

    if (check_due)
      check_masks();

    // outputs of this cycle
    if (in_ready !== 1'b0 && in_ready !== 1'b1)
      fail("in_ready unknown");
    ready = in_ready === 1'b1;
    if (write_buffered && kw_ready === 1'b1) begin
      write_buffered = 1'b0;
      exempt_until   = cycle + RELEASE_MARGIN;
      made           = 1'b1;
    end
    exempt    = write_buffered || cycle <= exempt_until;
    disturbed = exempt || load_open;
    kept_turn = kept_slot == cycle % SLOTS;
    load_held = load_open && kept_turn;
    predicted = ready_predicted(cycle) && !load_held;

    // The load case checks every cycle exactly. A buffered write withholds
    // every turn until a slot is kept and then the kept slot's turn.
    if (load_case && write_buffered)
      predicted = predicted && kept_slot >= 0 && !kept_turn;
    if (open_rule || load_case)
      load_note = $sformatf(", load %0s, kept slot %0d", load_open ? "open" : "closed", kept_slot);
    if (load_case && write_buffered)
      load_note = {load_note, ", write buffered"};
    if (reset_before) begin
      if (ready || kw_ready === 1'b1)
        fail("in_ready or kw_ready high in the cycle after reset");
    end else if (exempt && !load_case) begin
      loose_checks++;
      if (ready && !predicted) begin
        ready_mismatches++;
        fail($sformatf("in_ready high with a write buffered, %0d bytes held, slot %s%s",
                       held.size(), slot_free(cycle) ? "free" : "busy", load_note));
      end
    end else begin
      strict_checks++;
      if (load_case)
        stream_checks++;
      if (load_held && ready_predicted(cycle)) begin
        load_turns++;
        if (load_case)
          stream_turns++;
      end
      if (ready != predicted) begin
        ready_mismatches++;
        fail($sformatf("in_ready %0b, expected %0b (%0d bytes held, slot %s%s)", ready, predicted,
                       held.size(), slot_free(cycle) ? "free" : "busy", load_note));
      end
    end

    // last write of a load made with the slot kept
    if (made && load_case && buffered_round == LAST_ROUND && kept_slot >= 0 && want_valid) begin
      if (load_open || !open_rule) begin
        release_due = 1'b1;
        close_cycle = cycle;
      end
      if (load_open)
        stream_closes++;
    end

    // kept slot
    if (write_buffered && slot_free(cycle) && kept_slot < 0)
      kept_slot = cycle % SLOTS;
    else if (!write_buffered && !load_open && kept_turn) begin
      kept_slot = -1;
      released  = release_due;
    end

    // slot given back after the last write of a load
    if (released) begin
      release_due = 1'b0;
      slots_returned++;
      if (release_least == NEVER || cycle - close_cycle < release_least)
        release_least = cycle - close_cycle;
      if (cycle - close_cycle > release_most)
        release_most = cycle - close_cycle;
    end

    // The write that kw_ready shows made at the last edge opens or closes
    // the load from the next cycle on.
    if (made && open_rule) begin
      if (load_open && buffered_round == LAST_ROUND && kept_slot >= 0 && held.size() >= BLOCK_BYTES)
        loads_closed++;
      load_open = buffered_round != LAST_ROUND;
    end

    // inputs of this cycle
    if (!in_valid || accepted) begin
      in_data = {$urandom, $urandom, $urandom, $urandom};
      in_dir  = 1'($urandom);
    end
    rst_n      = !want_reset;
    in_valid   = want_valid && !want_reset;
    mask_valid = want_masks;
    mask_data  = {$urandom, $urandom};
    if (want_masks) begin
      mask_data[63:56] = fresh_byte();
      new_byte = log_byte(mask_data[63:56]);
    end
    kw_valid = want_write && !want_reset;
    kw_addr  = want_write ? write_addr : 9'($urandom);
    kw_data  = want_write ? write_data : {$urandom, $urandom, $urandom};

    handshake       = in_valid && ready;
    write_handshake = kw_valid && kw_ready === 1'b1;
    accepted        = 1'b0;
    written         = 1'b0;
    if (released && handshake && load_case)
      returned_taken++;

    // next load buffered before the kept slot's turn
    if (write_handshake && release_due) begin
      release_due = 1'b0;
      slots_kept_on++;
    end

    // reset edge
    if (want_reset) begin
      clear_model();
      if (new_byte >= 0) begin
        log_state[new_byte] = CLEARED;
        bytes_cleared++;
      end
      last_disturbance = cycle;
      reset_before     = 1'b1;
      return;
    end
    reset_before = 1'b0;

    // waits for a slot turn with the split register full
    held_before = held.size();
    if (!in_valid)
      wait_start = -1;
    else if (wait_start < 0 && held_before >= BLOCK_BYTES) begin
      wait_start = cycle;
      wait_clean = !disturbed;
    end
    if (disturbed)
      wait_clean = 1'b0;

    // held bytes at the closing edge
    if (handshake)
      take(held_before);
    if (pin >= 0) begin
      if (held_before == HELD_MAX && !handshake) begin
        log_state[pin] = DROPPED;
        bytes_dropped++;
      end else begin
        log_state[pin] = HELD;
        held.push_back(pin);
      end
    end
    pin = new_byte;
    if (held.size() > HELD_MAX)
      fail($sformatf("model holds %0d bytes", held.size()));

    if (!in_valid || !mask_valid || disturbed || write_handshake)
      last_disturbance = cycle;

    // input gaps
    if (!in_valid) begin
      if (valid_seen)
        low_run++;
    end else begin
      if (low_run > 0)
        gap_count[low_run > GAP_MAX ? 0 : low_run]++;
      low_run    = 0;
      valid_seen = 1'b1;
    end

    if (handshake) begin
      last_take[cycle % SLOTS] = cycle;
      takes.push_back(cycle);
      check_spacing();
      if (load_case && wait_start >= 0) begin
        stream_blocks++;
        if (cycle - wait_start > longest_load_wait)
          longest_load_wait = cycle - wait_start;
        if (cycle - wait_start > LOAD_WAIT_MAX)
          fail($sformatf("block waited %0d cycles for a slot during a key load, limit %0d",
                         cycle - wait_start, LOAD_WAIT_MAX));
      end
      if (wait_start >= 0 && wait_clean) begin
        wait_count[cycle - wait_start > WAIT_MAX ? WAIT_MAX + 1 : cycle - wait_start]++;
        if (cycle - wait_start > WAIT_MAX)
          fail($sformatf("block waited %0d cycles for a slot with the split register full",
                         cycle - wait_start));
      end
      wait_start = -1;
    end
    if (write_handshake) begin
      write_buffered = 1'b1;
      buffered_round = write_addr[4:0];
      if (held_before >= BLOCK_BYTES)
        writes_split_full++;
    end
    accepted = handshake;
    written  = write_handshake;
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic run(input int count);
    repeat (count)
      tick();
  endtask

  // Holds reset for the given cycles and returns the first cycle whose mask
  // byte counts. A negative delay leaves mask_valid high through the reset.
  task automatic restart(input int reset_cycles, input int mask_delay);
    want_valid = 1'b0;
    want_write = 1'b0;
    want_reset = 1'b1;
    if (mask_delay >= 0)
      want_masks = 1'b0;
    run(reset_cycles);
    want_reset = 1'b0;
    first_mask = cycle + 1 + (mask_delay > 0 ? mask_delay : 0);
    if (mask_delay > 0)
      run(mask_delay);
    want_masks = 1'b1;
  endtask

  task automatic wait_accept();
    accept_at = -1;
    for (int i = 0; i < ACCEPT_LIMIT; i++) begin
      tick();
      if (accepted) begin
        accept_at = cycle;
        return;
      end
    end
    fail("timeout: no block accepted");
  endtask

  task automatic key_write();
    want_write = 1'b1;
    for (int i = 0; i < ACCEPT_LIMIT; i++) begin
      tick();
      if (written) begin
        want_write = 1'b0;
        return;
      end
    end
    want_write = 1'b0;
    fail("timeout: key write not taken");
  endtask

  // Starts streaming after a reset and checks that the first block is taken
  // 33 cycles after the first mask byte.
  task automatic first_block();
    want_valid = 1'b1;
    wait_accept();
    if (accept_at != first_mask + 33)
      fail($sformatf("first block taken at cycle %0d, expected %0d (first mask byte at %0d)",
                     accept_at, first_mask + 33, first_mask));
    else
      first_ready_runs++;
  endtask

  function automatic string cycle_list(input int cycles[$]);
    string text = "";
    foreach (cycles[i])
      text = {text, $sformatf(" %0d", cycles[i])};
    return text;
  endfunction

  // in_valid is low in the listed cycles after the origin and high otherwise,
  // and blocks must be taken in exactly the expected cycles.
  task automatic scripted(input int origin, input int last, input int low_from[$], input int low_to[$],
                          input int expected[$], input string name);
    int got [$];
    bit low;
    while (cycle < origin + last) begin
      low = 1'b0;
      foreach (low_from[i])
        if (cycle + 1 - origin >= low_from[i] && cycle + 1 - origin <= low_to[i])
          low = 1'b1;
      want_valid = !low;
      tick();
      if (accepted)
        got.push_back(cycle - origin);
    end
    script_passed = got == expected;
    if (!script_passed)
      fail($sformatf("%s: blocks taken at T0 +%s, expected T0 +%s", name, cycle_list(got),
                     cycle_list(expected)));
    else
      $display("DIRECTED %-8s blocks at T0 +%s (T0 = %0d)", name, cycle_list(got), origin);
  endtask

  // Key writes go to context 1, which no block uses, so no write meets a
  // block of its own context in flight.
  function automatic void random_key();
    write_addr = 9'(32 + $urandom_range(0, 31));
    write_data = {$urandom, $urandom, $urandom};
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic case_waits();
    int delays [5] = '{0, 4, 3, 2, 1};
    int origin;
    for (int late = 0; late < 5; late++) begin
      restart(3, 0);
      first_block();
      origin = accept_at;
      scripted(origin, 128 + late + delays[late] + 10, '{97}, '{127 + late},
               '{32, 64, 96, 128 + late + delays[late]},
               $sformatf("wait %0d", delays[late]));
      if (script_passed)
        wait_runs[delays[late]]++;
    end
  endtask

  task automatic case_held36();
    int origin;
    restart(3, 0);
    first_block();
    origin = accept_at;
    scripted(origin, 200, '{32, 64, 97}, '{32, 64, 97}, '{33, 66, 99, 132, 160, 193},
             "36 held");
    if (script_passed)
      held36_runs++;
    run(200);
  endtask

  task automatic case_key_write_full();
    int earlier_writes;

    // write buffered while the split register is full and spares drop
    restart(3, 0);
    run(45);
    earlier_writes = writes_split_full;
    random_key();
    key_write();
    want_valid = 1'b1;
    wait_accept();
    run(400);
    if (writes_split_full > earlier_writes)
      write_full_runs++;

    // block and key write in the same cycle
    restart(3, 0);
    run(40);
    random_key();
    want_write = 1'b1;
    want_valid = 1'b1;
    tick();
    want_write = 1'b0;
    if (accepted && written)
      collision_runs++;
    else
      fail($sformatf("block %0b and key write %0b in the same cycle, both expected", accepted, written));
    run(300);

    // write while blocks are in flight, with the split register full
    restart(3, 0);
    first_block();
    repeat (2)
      wait_accept();
    want_valid = 1'b0;
    run(40);
    earlier_writes = writes_split_full;
    random_key();
    key_write();
    want_valid = 1'b1;
    repeat (12)
      wait_accept();
    if (writes_split_full > earlier_writes)
      write_stream_runs++;
  endtask

  task automatic case_reset_fill();
    int target;
    int delay;
    for (int round = 0; round < 6; round++) begin
      restart(3, 0);
      first_block();
      wait_accept();

      // mid fill in the first four, spares held in the last two
      target = round < 4 ? $urandom_range(3, 30) : $urandom_range(33, 36);
      if (round >= 4)
        want_valid = 1'b0;
      while (held.size() < target && cycle < accept_at + 100)
        tick();
      if (held.size() >= 1 && held.size() < BLOCK_BYTES)
        reset_fill_runs++;
      else if (held.size() > BLOCK_BYTES)
        reset_spare_runs++;
      $display("RESET with %0d bytes held at cycle %0d", held.size(), cycle + 1);
      delay = round == 5 ? -1 : $urandom_range(0, 3);
      restart($urandom_range(1, 4), delay);
      first_block();
      run(200);
    end
  endtask

  task automatic case_gaps();
    int earlier_gaps;
    restart(3, 0);
    first_block();
    for (int gap = 1; gap <= GAP_MAX; gap++) begin
      wait_accept();
      run($urandom_range(0, 31));
      earlier_gaps = gap_count[gap];
      want_valid = 1'b0;
      run(gap);
      want_valid = 1'b1;
      run(380);
      if (gap_count[gap] > earlier_gaps)
        gap_runs++;
    end
  endtask

  task automatic case_random();
    int start;
    int length;
    int percent;
    bit hold;
    int write_at;
    int percents [6] = '{30, 60, 85, 95, 100, 100};

    restart(3, $urandom_range(0, 3));
    start = cycle;
    for (int segment = 0; cycle - start < RANDOM_CYCLES; segment++) begin
      if (segment == 3 || $urandom_range(0, 7) == 0) begin
        restart($urandom_range(1, 4), $urandom_range(0, 4) - 1);
        random_resets++;
      end
      length   = $urandom_range(40, 400);
      percent  = percents[$urandom_range(0, 5)];
      hold     = 1'($urandom);
      write_at = $urandom_range(0, 2) == 0 ? $urandom_range(0, length - 1) : -1;
      for (int i = 0; i < length; i++) begin
        if (!(hold && in_valid && !accepted))
          want_valid = $urandom_range(0, 99) < percent;
        if (i == write_at && !want_write) begin
          random_key();
          want_write = 1'b1;
          random_writes++;
        end
        tick();
        if (written)
          want_write = 1'b0;
      end
    end
    want_write = 1'b0;
    random_cycles = cycle - start;
  endtask

  // Whole loads of 32 writes in round order go to contexts 1 to 12 while a
  // block is offered in every cycle. The case runs under both rules, and
  // every cycle of it is checked exactly. Without +open_load the kept slot
  // may be given back between two writes, and the counts that only the rule
  // of release 2.0 fixes are required only under +open_load.
  task automatic load_write(input int context_index, input int round);
    write_addr = 9'(32 * context_index + round);
    write_data = {$urandom, $urandom, $urandom};
    key_write();
  endtask

  // The last write is handshaken the given number of cycles after a turn of
  // the kept slot, or of slot 0 when none is kept, as can happen under the
  // rule of release 1.3. With follow set the first write goes out in the
  // cycle after the previous load's last write is made.
  task automatic stream_load(input int context_index, input int phase, input bit follow);
    int last_write = cycle;
    int base       = 0;
    bit kept       = 1'b0;
    for (int round = 0; round < 32; round++) begin
      if (round > 0 || !follow)
        run(LOAD_SPACING + $urandom_range(0, LOAD_STRETCH) - (cycle - last_write) - 1);
      if (round == LAST_ROUND) begin
        kept = kept_slot >= 0;
        base = kept ? kept_slot : 0;
        while ((cycle + 1 - base) % SLOTS != phase)
          tick();
      end
      load_write(context_index, round);
      last_write = cycle;
    end

    last_phases[(cycle - base) % SLOTS]++;
    if (open_rule && !kept)
      fail($sformatf("last write of context %0d with no slot kept", context_index));
    if (in_valid)
      loads_streamed++;
  endtask

  task automatic case_load_close();
    int context_index = 1;
    int earlier_errors;
    int earlier_recovery;
    restart(3, 0);
    first_block();
    run(LOAD_SETTLE);

    load_case        = 1'b1;
    load_first       = cycle + 1;
    earlier_errors   = errors;
    earlier_recovery = recovery_checks;
    for (int group = 0; group < 10; group++) begin
      stream_load(context_index, group < SLOTS ? group : $urandom_range(0, SLOTS - 1), 1'b0);
      context_index++;

      // two contexts back to back, the second at once and at the least spacing
      if (group >= 8) begin
        stream_load(context_index, $urandom_range(0, SLOTS - 1), group == 8);
        context_index++;
      end
      run(LOAD_SETTLE);
    end
    load_case       = 1'b0;
    load_errors     = errors - earlier_errors;
    stream_recovery = recovery_checks - earlier_recovery;
    if (write_buffered || load_open)
      fail("load case ended with a write buffered or a load open");
    $display("DIRECTED loads    %0d loads in cycles %0d to %0d, %0d errors", context_index - 1, load_first,
             cycle, load_errors);
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  function automatic void reached(input string name, input int count);
    $display("CASE %-33s %0d", name, count);
    if (count == 0)
      fail($sformatf("case not reached: %s", name));
  endfunction

  function automatic void reached_exactly(input string name, input int count, input int expected);
    $display("CASE %-33s %0d of %0d", name, count, expected);
    if (count != expected)
      fail($sformatf("case %s reached %0d times, expected %0d", name, count, expected));
  endfunction

  task automatic finish_run();
    int least_gap;
    $display("COUNT blocks                       %0d", blocks);
    $display("COUNT masks checked                %0d", masks_checked);
    $display("COUNT bytes logged                 %0d", bytes_logged);
    $display("COUNT bytes dropped by the rule    %0d", bytes_dropped);
    $display("COUNT bytes cleared by reset       %0d", bytes_cleared);
    $display("COUNT in_ready cycles, exact       %0d", strict_checks);
    $display("COUNT in_ready cycles, write       %0d", loose_checks);
    $display("COUNT in_ready mismatches          %0d", ready_mismatches);
    $display("COUNT blocks with wrong masks      %0d", blocks_wrong);
    $display("COUNT bytes used twice             %0d", bytes_reused);
    $display("COUNT dropped bytes used           %0d", dropped_used);
    $display("COUNT unknown bytes                %0d", bytes_unknown);
    $display("COUNT waits over four cycles       %0d", wait_count[WAIT_MAX + 1]);
    $display("COUNT gaps over %0d cycles          %0d", GAP_MAX, gap_count[0]);
    $display("COUNT recovery windows             %0d", recovery_checks);
    if (open_rule) begin
      $display("COUNT in_ready turns, open load    %0d", load_turns);
      $display("COUNT loads closed, split full     %0d", loads_closed);
    end
    $display("COUNT loads while streaming        %0d", loads_streamed);
    $display("COUNT in_ready cycles, load case   %0d", stream_checks);
    $display("COUNT turns withheld, load case    %0d", stream_turns);
    $display("COUNT blocks, load case            %0d", stream_blocks);
    $display("COUNT longest wait, load case      %0d", longest_load_wait);
    $display("COUNT slots given back             %0d", slots_returned);
    $display("COUNT slots given back to a block  %0d", returned_taken);
    $display("COUNT slots kept into a new load   %0d", slots_kept_on);
    $display("COUNT cycles from close to release %0d to %0d", release_least == NEVER ? 0 : release_least,
             release_most);
    $display("COUNT last writes at phase 0 to 4  %0d %0d %0d %0d %0d", last_phases[0], last_phases[1],
             last_phases[2], last_phases[3], last_phases[4]);
    $display("CASE waits 0 to 4, any block        %0d %0d %0d %0d %0d", wait_count[0], wait_count[1],
             wait_count[2], wait_count[3], wait_count[4]);
    $display("CASE waits 0 to 4, directed         %0d %0d %0d %0d %0d", wait_runs[0], wait_runs[1],
             wait_runs[2], wait_runs[3], wait_runs[4]);
    for (int w = 0; w <= WAIT_MAX; w++) begin
      if (wait_count[w] == 0 || wait_runs[w] == 0)
        fail($sformatf("case not reached: wait of %0d cycles", w));
    end
    reached("first block at m + 33", first_ready_runs);
    reached("36 held (directed)", held36_runs);
    reached("take with 36 held", takes_at_max);
    reached("byte dropped", bytes_dropped);
    reached("write with split full", write_full_runs);
    reached("write and block together", collision_runs);
    reached("write with blocks in flight", write_stream_runs);
    reached("write with split full (any)", writes_split_full);
    reached("reset mid fill", reset_fill_runs);
    reached("reset with spares", reset_spare_runs);
    least_gap = gap_count[1];
    for (int gap = 1; gap <= GAP_MAX; gap++) begin
      if (gap_count[gap] < least_gap)
        least_gap = gap_count[gap];
      if (gap_count[gap] == 0)
        fail($sformatf("case not reached: input gap of %0d cycles", gap));
    end
    $display("CASE gaps 1 to %0d, least count       %0d", GAP_MAX, least_gap);
    reached("gaps with recovery (directed)", gap_runs == GAP_MAX ? gap_runs : 0);
    reached("random cycles", random_cycles >= RANDOM_CYCLES ? random_cycles : 0);
    reached("random key writes", random_writes);
    reached("random resets", random_resets);
    reached("recovery windows", recovery_checks);
    if (open_rule)
      reached("turn withheld by an open load", load_turns);
    reached_exactly("loads while streaming", loads_streamed, LOAD_COUNT);
    reached("slot given back after round 31", slots_returned);
    reached("slot given back to a block", returned_taken);
    reached("recovery after a load", stream_recovery);
    if (open_rule) begin
      reached_exactly("load closed while streaming", stream_closes, LOAD_COUNT);
      reached_exactly("slot given back or kept on", slots_returned + slots_kept_on, LOAD_COUNT);
      reached("slot kept into the next load", slots_kept_on);
      reached("turn withheld, load case", stream_turns);
      for (int phase = 0; phase < SLOTS; phase++)
        if (last_phases[phase] == 0)
          fail($sformatf("case not reached: last write %0d cycles after the kept turn", phase));
    end
    if (trace)
      foreach (log_value[i])
        $display("BYTE %0d %02h %s %0d", log_cycle[i], log_value[i], log_state[i].name(), log_block[i]);
    $display("SEED %0d CYCLES %0d ERRORS %0d", seed, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    open_rule = $test$plusargs("open_load");
    void'($value$plusargs("report=%d", report));
    void'($urandom(seed));
    foreach (last_take[s])
      last_take[s] = NEVER;

    // round keys of context 0 for the blocks
    restart(4, 0);
    want_masks = 1'b0;
    for (int round = 0; round < 32; round++) begin
      write_addr = 9'(round);
      write_data = {$urandom, $urandom, $urandom};
      key_write();
    end
    run(10);

    case_waits();
    case_held36();
    case_key_write_full();
    case_reset_fill();
    case_gaps();
    case_random();
    case_load_close();
    finish_run();
  end

endmodule
