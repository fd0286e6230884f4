// ----------------------------------------------------------------------------
// echidna_ce_k1_time_tb.sv
// K1 load time under full-rate traffic
// ----------------------------------------------------------------------------

module echidna_ce_k1_time_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import echidna_sm4_ref::*;
  import echidna_ce_bench_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [28:0] scan_in;
  logic [28:0] scan_out;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tlast;
  logic [4:0]  s_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [5:0]  m_axis_tuser;
  logic        key_valid;
  logic        key_ready;
  logic [31:0] key_data;
  logic [3:0]  key_ctx;
  logic        key_tweak;
  logic        key_last;
  logic        seed_valid;
  logic        seed_ready;
  logic [31:0] seed_data;
  logic        alarm;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  echidna_ce_env u_env (.*);

  echidna_ce dut (.*);

  localparam int K1_CTX      = 4;
  localparam int K2_CTX      = 15;
  localparam int K1_IDLE     = 294;
  localparam int K1_LIMIT    = 400;
  localparam int K2_TIME     = 291;
  localparam int T0_CLEAR    = 320;
  localparam int WORD_SPAN   = 23;
  localparam int HEADER_SLIP = 16;
  localparam int UNIT_CYCLES = 2048;

  int loads = 200;
  int lead_in = 3000;

  // ==========================================================================
  // Port events
  // ==========================================================================

  // Every event is labelled with the cycle whose closing edge samples it.
  longint second_headers [$];
  longint key_take_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && u_env.core_edges >= 3) begin
      if (s_axis_tvalid && s_axis_tready && u_env.sending != null && u_env.send_beat == 1)
        second_headers.push_back(u_env.cycle);
      if (key_valid && key_ready)
        key_take_cycle = u_env.cycle;
    end
  end

  function automatic longint last_header();
    return second_headers.size() == 0 ? -1 : second_headers[$];
  endfunction

  // Latest second header beat in [from, to], or -1
  function automatic longint header_within(input longint from, input longint to);
    /* verilator unroll_disable */
    for (int i = second_headers.size() - 1; i >= 0; i--) begin
      if (second_headers[i] < from)
        return -1;
      if (second_headers[i] <= to)
        return second_headers[i];
    end
    return -1;
  endfunction

  function automatic longint header_period();
    longint period;
    if (second_headers.size() < 2)
      return UNIT_CYCLES;
    period = second_headers[$] - second_headers[$ - 1];
    return period < UNIT_CYCLES / 2 ? UNIT_CYCLES / 2 : period;
  endfunction

  // ==========================================================================
  // Host and seed streams
  // ==========================================================================

  bit streaming = 1'b0;
  int queued = 0;

  task automatic keep_streaming();
    /* verilator unroll_disable */
    while (streaming) begin
      if (u_env.send_queue.size() < 2) begin
        u_env.send_unit(4'(queued % 4), 1'((queued / 4) % 2));
        queued++;
      end
      @(negedge clk);
    end
  endtask

  // A fresh seed word is offered in every cycle, as the port allows.
  task automatic keep_seeding();
    forever begin
      @(negedge clk);
      if (u_env.seed_taken)
        u_env.seed_count++;
      u_env.seed_valid = 1'b1;
      u_env.seed_data = $urandom;
    end
  endtask

  // ==========================================================================
  // Key loads
  // ==========================================================================

  // Called at a falling edge. The first word is on offer from this cycle, and
  // each word is held until taken, with the next one offered at once.
  task automatic offer_load(input int ctx, input bit tweak, input block_t key, output longint first,
                            output longint last);
    block_t share0 = {$urandom, $urandom, $urandom, $urandom};
    block_t share1 = {$urandom, $urandom, $urandom, $urandom};
    block_t share2 = key ^ share0 ^ share1;

    u_env.key_ctx = 4'(ctx);
    u_env.key_tweak = tweak;
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      u_env.key_valid = 1'b1;
      u_env.key_data = key_port_word(share0, share1, share2, i);
      u_env.key_last = i == 11;
      do
        @(negedge clk);
      while (!u_env.key_taken);
      if (i == 0) begin
        first = key_take_cycle;
        u_env.key_cleared(ctx, tweak);
      end
    end
    u_env.key_valid = 1'b0;
    u_env.key_last = 1'b0;
    last = key_take_cycle;

    if (tweak) begin
      u_env.k2_state[ctx] = UNSURE;
      u_env.k2_rk[ctx] = round_keys(key);
    end else begin
      u_env.k1_state[ctx] = UNSURE;
      u_env.k1_rk[ctx] = round_keys(key);
    end
  endtask

  // ==========================================================================
  // Load pairs at random points of the stream
  // ==========================================================================

  int     measured = 0;
  int     skipped = 0;
  int     discarded_before = 0;
  int     discarded_during = 0;
  int     over_limit = 0;
  int     longest = -1;
  int     shortest = -1;
  longint first_load = -1;
  longint last_load = -1;

  // The K1 load starts at a random cycle of the window after the last second
  // header beat, chosen so that its word 12 comes more than T0_CLEAR cycles
  // after that beat and the limit ends before the next one is due. A header
  // that comes before the start voids the choice, and one in the window of a
  // finished load voids its figure. A header later than K1_LIMIT cycles after
  // word 12 never voids a load, since the expansion must be done by then.
  task automatic load_pairs();
    longint header;
    longint low;
    longint high;
    longint start;
    longint k1_first;
    longint k1_last;
    longint k2_first;
    longint k2_last;
    longint offered;
    longint clash;
    int     time_k1;
    int     attempts = 0;
    string  verdict;

    /* verilator unroll_disable */
    while (measured < loads && attempts < 2 * loads) begin
      header = last_header();
      low = header + T0_CLEAR + 1 - WORD_SPAN;
      if (low <= u_env.cycle)
        low = u_env.cycle + 1;
      high = header + header_period() - K1_LIMIT - 1 - HEADER_SLIP - WORD_SPAN;
      if (header < 0 || low > high) begin
        while (last_header() == header)
          @(negedge clk);
        continue;
      end

      start = low + longint'($urandom_range(int'(high - low)));
      while (u_env.cycle < start)
        @(negedge clk);
      if (last_header() != header) begin
        skipped++;
        u_env.note($sformatf("LOAD skipped at cycle %0d: second header beat in cycle %0d came early", start,
                             last_header()));
        continue;
      end

      attempts++;
      offer_load(K1_CTX, 1'b0, u_env.random_key(), k1_first, k1_last);
      offered = u_env.cycle;
      offer_load(K2_CTX, 1'b1, u_env.random_key(), k2_first, k2_last);
      time_k1 = int'(k2_first - k1_last - 1);
      if (offered != k1_last + 1)
        u_env.report($sformatf("K2 load offered in cycle %0d, word 12 of K1 taken in cycle %0d", offered,
                               k1_last));

      clash = header_within(k1_last - T0_CLEAR, k1_last - 1);
      if (clash >= 0) begin
        discarded_before++;
        verdict = $sformatf("discarded, second header beat %0d cycles before word 12", k1_last - clash);
      end else begin
        clash = header_within(k1_last, k1_last + (time_k1 < K1_LIMIT ? time_k1 : K1_LIMIT));
        if (clash >= 0) begin
          discarded_during++;
          verdict = $sformatf("discarded, second header beat %0d cycles after word 12", clash - k1_last);
        end else begin
          measured++;
          verdict = "measured";
          clash = header_within(k1_last + K1_LIMIT + 1, k2_first);
          if (clash >= 0)
            verdict = $sformatf("measured, second header beat %0d cycles after word 12", clash - k1_last);
          if (first_load < 0)
            first_load = k1_first;
          last_load = k2_first;
          if (longest < time_k1)
            longest = time_k1;
          if (shortest < 0 || shortest > time_k1)
            shortest = time_k1;
          if (time_k1 > K1_LIMIT) begin
            over_limit++;
            u_env.report($sformatf("K1 load with word 12 in cycle %0d took %0d cycles, limit %0d", k1_last,
                                   time_k1, K1_LIMIT));
          end
        end
      end
      u_env.note($sformatf("LOAD %0d word 12 cycle %0d after header %0d next first word cycle %0d T %0d %s",
                           attempts, k1_last, k1_last - header, k2_first, time_k1, verdict));

      // The next pair starts from a free round unit, so its start is its own.
      while (u_env.cycle < k2_last + K2_TIME + 2)
        @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Load with the lanes idle
  // ==========================================================================

  // The idle time is exact, so this pair checks the way T is taken.
  task automatic idle_pair();
    longint k1_first;
    longint k1_last;
    longint k2_first;
    longint k2_last;
    int     time_k1;

    @(negedge clk);
    offer_load(K1_CTX, 1'b0, u_env.random_key(), k1_first, k1_last);
    offer_load(K2_CTX, 1'b1, u_env.random_key(), k2_first, k2_last);
    time_k1 = int'(k2_first - k1_last - 1);
    u_env.note($sformatf("IDLE word 12 cycle %0d next first word cycle %0d T %0d", k1_last, k2_first, time_k1));
    if (time_k1 != K1_IDLE)
      u_env.report($sformatf("K1 load with idle lanes took %0d cycles, expected %0d", time_k1, K1_IDLE));
    while (u_env.cycle < k2_last + K2_TIME + 2)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Unit rate over the loads
  // ==========================================================================

  task automatic report_rate();
    int     first = -1;
    int     last = -1;
    longint period;
    longint slowest = 0;

    /* verilator unroll_disable */
    for (int n = 0; n < u_env.done_units.size(); n++) begin
      if (u_env.done_units[n].header_cycle >= first_load && u_env.done_units[n].header_cycle <= last_load) begin
        if (first < 0)
          first = n;
        last = n;
      end
    end
    if (first < 1 || last <= first) begin
      $display("RATE no units within the loads");
      return;
    end
    /* verilator unroll_disable */
    for (int n = first; n <= last; n++) begin
      period = u_env.done_units[n].last_cycle - u_env.done_units[n - 1].last_cycle;
      if (period > slowest)
        slowest = period;
    end
    period = u_env.done_units[last].last_cycle - u_env.done_units[first - 1].last_cycle;
    $display("RATE units %0d cycles %0d bits_per_kcycle %0d slowest_period %0d", last - first + 1, period,
             longint'(last - first + 1) * 4096 * 8 * 1000 / period, slowest);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #1;
    if ($test$plusargs("build_only")) begin
      $display("build only");
      $finish;
    end
    void'($value$plusargs("loads=%d", loads));
    void'($value$plusargs("lead_in=%d", lead_in));
    u_env.watchdog_ns = 2.0e5 + 3.0e4 * real'(loads) * u_env.clk_period;

    u_env.start_up();
    fork
      keep_seeding();
    join_none
    /* verilator unroll_disable */
    for (int c = 0; c < 8; c++)
      u_env.prepare_context(c);
    u_env.wait_keys(16'h00ff, 16'h00ff);
    u_env.set_enable(16'h000f);
    idle_pair();

    streaming = 1'b1;
    fork
      keep_streaming();
    join_none
    u_env.wait_cycles(lead_in);
    load_pairs();
    streaming = 1'b0;
    u_env.wait_idle();
    u_env.wait_keys(16'(1) << K1_CTX, 16'(1) << K2_CTX);

    $display("SUMMARY %s %s", $sformatf("measured %0d skipped_early_header %0d discarded_before %0d", measured,
                                         skipped, discarded_before),
             $sformatf("discarded_during %0d longest %0d shortest %0d over_limit %0d", discarded_during, longest,
                       shortest, over_limit));
    if (measured == 0)
      u_env.report("no K1 load measured");
    else if (measured < loads)
      u_env.report($sformatf("%0d K1 loads measured, %0d asked", measured, loads));
    report_rate();

    u_env.wait_ns(1500);
    u_env.check_registers();
    u_env.finish();
  end

endmodule
