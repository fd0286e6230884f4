// ----------------------------------------------------------------------------
// echidna_ce_margin_tb.sv
// Least held-result margin of the egress
// ----------------------------------------------------------------------------

module echidna_ce_margin_tb;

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

  localparam int LOADED_CTX = 14;

  // Derived least margin (ECHIDNA-CE Block Specification, Section 4.2)
  int expect_margin = 4;

  // The K1 load starts this many cycles after the first block entered a lane
  int load_at = 1857;

  // ==========================================================================
  // Lane takes
  // ==========================================================================

  longint first_take = -1;
  int     taken [4];
  bit     trace_takes = 1'b0;

  initial
    for (int i = 0; i < 4; i++)
      taken[i] = 0;

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst_n && dut.lane_in_valid[i] === 1'b1 && dut.lane_in_ready[i] === 1'b1) begin
        if (first_take < 0)
          first_take = u_env.cycle;
        if (trace_takes)
          $display("TAKE lane %0d block %0d cycle %0d", i, (4 * taken[i] + i) % 256, u_env.cycle);
        taken[i]++;
      end
    end
  end

  // ==========================================================================
  // Egress fault
  // ==========================================================================

  longint fault_cycle = -1;

  always @(posedge clk)
    if (rst_n && fault_cycle < 0 && dut.u_dispatch.u_egress.failed === 1'b1)
      fault_cycle = u_env.cycle;

  // ==========================================================================
  // Stream with a load that holds one lane back
  // ==========================================================================

  task automatic stream(input int units);
    first_take = -1;
    /* verilator unroll_disable */
    for (int n = 0; n < units; n++)
      u_env.send_unit(4'(1 + n % 2), 1'(n % 2));

    while (first_take < 0)
      u_env.wait_cycles(1);
    while (u_env.cycle < first_take + load_at)
      u_env.wait_cycles(1);

    // The context is disabled and has no unit queued, so the load is taken at once.
    if (load_at >= 0) begin
      u_env.load_key(LOADED_CTX, 1'b0, u_env.random_key());
      u_env.note($sformatf("K1 load for context %0d from cycle %0d to %0d", LOADED_CTX, u_env.key_first_cycle,
                           u_env.key_done_cycle));
      if (u_env.sending == null)
        u_env.report("host input ran out during the load");
    end
    u_env.wait_idle();
    if (u_env.done_units.size() != units)
      u_env.report($sformatf("%0d units came out, expected %0d", u_env.done_units.size(), units));
  endtask

  // ==========================================================================
  // Result
  // ==========================================================================

  // Printed whatever the number of earlier errors, which the environment caps
  function automatic void fail(input string text);
    u_env.errors++;
    $display("%t ERROR %s", $realtime, text);
  endfunction

  task automatic judge();
    longint least;
    longint overruns;

    least = dut.u_dispatch.u_egress.u_margin_monitor.least;
    overruns = dut.u_dispatch.u_egress.u_margin_monitor.overruns;
    $display("FIGURE egress_least_margin %0d", least);
    if (fault_cycle >= 0)
      fail($sformatf("egress fault at cycle %0d", fault_cycle));
    if (overruns != 0)
      fail($sformatf("%0d results overran a held result", overruns));
    if (least < 0)
      fail("no margin was measured");
    else if (expect_margin >= 0 && least != longint'(expect_margin))
      fail($sformatf("least margin %0d cycles, expected %0d", least, expect_margin));
  endtask

  initial begin
    int units = 4;

    #1;
    void'($value$plusargs("units=%d", units));
    void'($value$plusargs("load_at=%d", load_at));
    void'($value$plusargs("expect_margin=%d", expect_margin));
    trace_takes = $test$plusargs("trace_takes");
    u_env.watchdog_ns = 400000.0;
    u_env.start_up();
    u_env.prepare_context(1);
    u_env.prepare_context(2);
    u_env.wait_keys(16'h0006, 16'h0006);
    u_env.set_enable(16'h0006);

    stream(units);
    judge();

    u_env.wait_ns(1500);
    u_env.check_registers();
    u_env.finish();
  end

endmodule
