// ----------------------------------------------------------------------------
// echidna_ce_rate_tb.sv
// Unit rate after a data key load
// ----------------------------------------------------------------------------

module echidna_ce_rate_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  localparam int UNIT_CYCLES  = 2048;
  localparam int PERIOD_LIMIT = UNIT_CYCLES * 101 / 100;
  localparam int LOADED_CTX   = 14;
  localparam int MIN_CHECKED  = 4;

  // With load_at the load starts this many cycles after the first block
  // entered a lane, and with expect_period every checked unit must take
  // exactly that many cycles. With loads above 1, each load but the last is
  // followed, once its K1_VALID has been read back, by load_gap cycles and
  // the next load.
  int load_at = -1;
  int expect_period = -1;
  int loads = 1;
  int load_gap = 0;

  longint first_take = -1;

  always @(posedge clk)
    if (rst_n && first_take < 0 && (dut.lane_in_valid & dut.lane_in_ready) != 4'd0)
      first_take = u_env.cycle;

  // ==========================================================================
  // Input gaps
  // ==========================================================================

  // With input_gaps the last beat of units 1 to input_gaps is held back, so
  // the lanes wait without a block at each of those unit boundaries. Lanes 0
  // to 3 take turns as the lane whose gap is set, and the set gap steps from
  // gap_min to gap_max cycles. A lane's gap counts the cycles with in_valid
  // low after its last block of a unit.
  int input_gaps = 0;
  int gap_min = 32;
  int gap_max = 36;

  // Cycles from the release of a held last beat to in_valid of lane 0, four
  // more for each later lane, once the lanes have taken the unit before. The
  // beat is released by this figure, and a set gap that comes out otherwise
  // is an error, which also catches a change of the dispatch latency.
  localparam int RELEASE_TO_VALID = 12;

  int     lane_takes [4];
  longint last_take [4];
  int     idle [4];
  bit     gap_open [4];
  int     lane_gap [4][$];
  bit     gaps_done = 1'b0;

  initial
    for (int i = 0; i < 4; i++) begin
      lane_takes[i] = 0;
      last_take[i] = -1;
      idle[i] = 0;
      gap_open[i] = 1'b0;
    end

  always @(posedge clk) begin
    if (rst_n && first_take >= 0) begin
      for (int i = 0; i < 4; i++) begin
        if (dut.lane_in_valid[i] === 1'b1) begin
          if (gap_open[i])
            lane_gap[i].push_back(idle[i]);
          gap_open[i] = 1'b0;
          idle[i] = 0;
        end else begin
          idle[i]++;
        end
        if (dut.lane_in_valid[i] === 1'b1 && dut.lane_in_ready[i] === 1'b1) begin
          lane_takes[i]++;
          last_take[i] = u_env.cycle;
          gap_open[i] = lane_takes[i] % 64 == 0;
        end
      end
    end
  end

  // Id of the first unit of the stream
  int first_id = 0;

  task automatic hold_inputs();
    int     lane;
    int     gap;
    longint free_at;
    bit     seen;

    /* verilator unroll_disable */
    for (int u = 1; u <= input_gaps; u++) begin
      lane = (u - 1) % 4;
      gap = gap_min + (u - 1) % (gap_max - gap_min + 1);
      while (u_env.sending == null || u_env.sending.id != first_id + u || u_env.send_beat < 512)
        u_env.wait_cycles(1);
      u_env.valid_percent = 0;
      while (lane_takes[lane] < 64 * u)
        u_env.wait_cycles(1);
      free_at = last_take[lane] + gap + 1 - RELEASE_TO_VALID - 4 * lane;
      while (u_env.cycle < free_at)
        u_env.wait_cycles(1);
      u_env.valid_percent = 100;

      seen = 1'b0;
      while (!seen) begin
        u_env.wait_cycles(1);
        seen = 1'b1;
        for (int i = 0; i < 4; i++)
          seen &= lane_gap[i].size() >= u;
      end
      u_env.note($sformatf("input gap before unit %0d: lanes 0 to 3 wait %0d, %0d, %0d and %0d cycles", u,
                           lane_gap[0][u - 1], lane_gap[1][u - 1], lane_gap[2][u - 1], lane_gap[3][u - 1]));
      if (lane_gap[lane][u - 1] != gap)
        u_env.report($sformatf("input gap before unit %0d: lane %0d waits %0d cycles, set to %0d", u, lane,
                               lane_gap[lane][u - 1], gap));
    end
    gaps_done = 1'b1;
  endtask

  // ==========================================================================
  // Stream with a load in the second unit
  // ==========================================================================

  task automatic rate_after_load(input int units, input bit with_load);
    int     first;
    int     checked_from = -1;
    longint mark;
    longint period;
    longint cycles;
    longint rate;
    string  reference;
    string  suffix;

    first = u_env.done_units.size();
    first_id = u_env.next_unit_id;
    gaps_done = input_gaps == 0;
    if (input_gaps > 0)
      fork
        hold_inputs();
      join_none
    /* verilator unroll_disable */
    for (int n = 0; n < units; n++)
      u_env.send_unit(4'(1 + n % 2), 1'(n % 2));

    if (load_at >= 0) begin
      while (first_take < 0 || u_env.cycle < first_take + load_at)
        u_env.wait_cycles(1);
    end else begin
      while (u_env.sending == null || u_env.sending.id != first + 1 || u_env.send_beat < 100)
        u_env.wait_cycles(1);
    end

    // The context is disabled and has no unit queued, so the load is taken at once.
    if (with_load) begin
      /* verilator unroll_disable */
      for (int n = 0; n < loads - 1; n++) begin
        u_env.load_key(LOADED_CTX, 1'b0, u_env.random_key());
        u_env.note($sformatf("K1 load for context %0d from cycle %0d to %0d", LOADED_CTX,
                             u_env.key_first_cycle, u_env.key_done_cycle));
        u_env.wait_keys(16'(1) << LOADED_CTX, 16'h0000);
        u_env.wait_cycles(load_gap);
      end
      u_env.load_key(LOADED_CTX, 1'b0, u_env.random_key());
      u_env.note($sformatf("K1 load for context %0d from cycle %0d to %0d", LOADED_CTX,
                           u_env.key_first_cycle, u_env.key_done_cycle));
      if (u_env.out_queue.size() == 0)
        u_env.report("key load did not overlap traffic");
      u_env.wait_keys(16'(1) << LOADED_CTX, 16'h0000);
      if (u_env.sending == null)
        u_env.report("host input ran out before K1_VALID was read back");
    end
    while (!gaps_done)
      u_env.wait_cycles(1);
    mark = u_env.cycle;
    reference = with_load ? "K1_VALID read back" : "no load";
    if (input_gaps > 0)
      reference = {reference, ", last input gap"};
    u_env.note($sformatf("reference cycle %0d (%s)", mark, reference));
    u_env.wait_idle();

    if (u_env.done_units.size() != first + units) begin
      u_env.report($sformatf("%0d units came out, expected %0d", u_env.done_units.size() - first, units));
      return;
    end

    // Periods
    /* verilator unroll_disable */
    for (int n = first + 1; n < first + units; n++) begin
      period = u_env.done_units[n].last_cycle - u_env.done_units[n - 1].last_cycle;
      if (checked_from < 0 && u_env.done_units[n - 1].header_cycle > mark)
        checked_from = n;
      suffix = checked_from >= 0 ? " (checked)" : "";
      u_env.note($sformatf("unit %0d header at %0d, last beat at %0d, period %0d%s", n - first,
                           u_env.done_units[n].header_cycle, u_env.done_units[n].last_cycle, period, suffix));
      if (checked_from >= 0 && expect_period >= 0 && period != expect_period)
        u_env.report($sformatf("unit %0d period %0d cycles, expected %0d", n - first, period, expect_period));
      else if (checked_from >= 0 && expect_period < 0 && period > PERIOD_LIMIT)
        u_env.report($sformatf("unit %0d period %0d cycles, limit %0d", n - first, period, PERIOD_LIMIT));
    end

    if (checked_from < 0 || first + units - checked_from < MIN_CHECKED) begin
      u_env.report($sformatf("fewer than %0d units after the reference cycle", MIN_CHECKED));
      return;
    end
    cycles = u_env.done_units[first + units - 1].last_cycle - u_env.done_units[checked_from - 1].last_cycle;
    rate = longint'(first + units - checked_from) * 4096 * 8 * 1000 / cycles;
    $display("units %0d to %0d: %0d cycles", checked_from - first, units - 1, cycles);
    $display("FIGURE rate_after_load_bits_per_kcycle %0d", rate);
  endtask

  initial begin
    int units = 10;

    #1;
    void'($value$plusargs("units=%d", units));
    void'($value$plusargs("load_at=%d", load_at));
    void'($value$plusargs("expect_period=%d", expect_period));
    void'($value$plusargs("loads=%d", loads));
    void'($value$plusargs("load_gap=%d", load_gap));
    void'($value$plusargs("input_gaps=%d", input_gaps));
    void'($value$plusargs("gap_min=%d", gap_min));
    void'($value$plusargs("gap_max=%d", gap_max));
    u_env.watchdog_ns = 60000.0 * (units > 10 ? units : 10);
    if (input_gaps >= units || gap_max < gap_min) begin
      u_env.report($sformatf("input gaps %0d from %0d to %0d cycles do not fit %0d units", input_gaps, gap_min,
                             gap_max, units));
      u_env.finish();
    end
    u_env.start_up();
    u_env.prepare_context(1);
    u_env.prepare_context(2);
    u_env.wait_keys(16'h0006, 16'h0006);
    u_env.set_enable(16'h0006);

    rate_after_load(units, !$test$plusargs("no_load"));

    u_env.wait_ns(1500);
    u_env.check_registers();
    u_env.finish();
  end

endmodule
