// ----------------------------------------------------------------------------
// echidna_ce_clear_reset_tb.sv
// REFUSED_COUNT after a clear and a short core reset, at the block's ports
// ----------------------------------------------------------------------------

// Each trial starts from a seeded engine whose REFUSED_COUNT is 1, writes the
// register over the ring, pulls rst_n low for 100 to 130 ns at a random time
// from 0 to 480 ns after the sampling edge of the write's data flit, offers a
// one-beat unit of a disabled context from the release, and reads the count
// 2 us after the release. The clear was written before the reset, so it is
// either applied before the reset or discarded by it, and the refusal made
// after the release is counted: the read must return 1 (ECHIDNA-CE Interface
// Specification, Sections 7.3, 7.4 and 9).

module echidna_ce_clear_reset_tb;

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

  localparam logic [7:0]  REFUSED_COUNT = 8'h08;
  localparam logic [15:0] WRITE_HEADER  = {2'b10, 6'h15, REFUSED_COUNT};
  localparam realtime     READ_AFTER_NS = 2000.0;

  int      trials = 36;
  real     delay_max_ns = 480.0;
  real     length_min_ns = 100.0;
  real     length_max_ns = 130.0;
  int      zeroed = 0;
  int      other = 0;

  // ==========================================================================
  // Data flit of a write to REFUSED_COUNT
  // ==========================================================================

  // Only this bench drives the ring, and its reads have another header, so
  // the valid flit after a write header is that write's data flit. The time
  // kept is that of the ring_clk edge at which the slice samples it.
  bit      watching = 1'b0;
  bit      header_seen = 1'b0;
  event    data_flit;

  always @(posedge ring_clk) begin
    if (watching && ring_rst_n && ring_in_valid) begin
      if (header_seen) begin
        header_seen = 1'b0;
        -> data_flit;
      end else if (ring_in_data == WRITE_HEADER) begin
        header_seen = 1'b1;
      end
    end
  end

  // ==========================================================================
  // One trial
  // ==========================================================================

  task automatic refused_unit();
    u_env.send_unit(4'($urandom_range(15)), 1'($urandom_range(1)), FRAME_EARLY_LAST, 1);
  endtask

  task automatic trial(input int index);
    logic [15:0] value;
    realtime     delay;
    realtime     length;
    realtime     flit_at = 0;
    realtime     fell_at = 0;
    realtime     released = 0;

    // A seeded engine whose count reads 1
    u_env.seed_words(20);
    u_env.wait_seeded();
    u_env.ring_read(REFUSED_COUNT, value);
    if (value !== 16'd1)
      u_env.report($sformatf("trial %0d: REFUSED_COUNT reads %0d before the write, expected 1", index, value));

    delay = real'($urandom_range(int'(delay_max_ns * 10.0))) / 10.0;
    length = length_min_ns + real'($urandom_range(int'((length_max_ns - length_min_ns) * 10.0))) / 10.0;

    watching = 1'b1;
    header_seen = 1'b0;
    fork
      u_env.ring_write(REFUSED_COUNT, 16'($urandom));
      begin
        @(data_flit);
        flit_at = $realtime;
        #(delay);
        // reset_core moves the fall and the rise off the clock edges by at most a few tenths of a ns
        fell_at = $realtime;
        u_env.reset_core(length);
        released = $realtime;
        refused_unit();
      end
    join
    watching = 1'b0;

    // Read 2 us after the release
    if ($realtime < released + READ_AFTER_NS)
      #(released + READ_AFTER_NS - $realtime);
    u_env.ring_read(REFUSED_COUNT, value);
    $display("TRIAL %0d reset %0.1f ns after the data flit for %0.1f ns, REFUSED_COUNT %0d",
             index, fell_at - flit_at, released - fell_at, value);
    if (value === 16'd0) begin
      zeroed++;
      u_env.report($sformatf("trial %0d: REFUSED_COUNT reads 0 after a reset %0.1f ns after the clear's data flit",
                             index, fell_at - flit_at));
    end else if (value !== 16'd1) begin
      other++;
      u_env.report($sformatf("trial %0d: REFUSED_COUNT reads %0d, expected 1", index, value));
    end
    u_env.wait_idle();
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
    void'($value$plusargs("trials=%d", trials));
    u_env.watchdog_ns = 2.0e4 + 2.0e4 * real'(trials);

    // Power-up, seeded, no context enabled, and one refused unit counted
    u_env.start_up();
    refused_unit();
    u_env.wait_idle();
    u_env.wait_ns(1500);

    /* verilator unroll_disable */
    for (int n = 0; n < trials; n++)
      trial(n);

    $display("SUMMARY trials %0d zeroed %0d other %0d", trials, zeroed, other);
    u_env.wait_ns(1500);
    u_env.check_registers();
    u_env.finish();
  end

endmodule
