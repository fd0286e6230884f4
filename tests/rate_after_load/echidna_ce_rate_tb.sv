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
    mark = u_env.cycle;
    reference = with_load ? "K1_VALID read back" : "no load";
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
    u_env.watchdog_ns = 600000.0;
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
