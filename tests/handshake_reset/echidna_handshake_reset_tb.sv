// ----------------------------------------------------------------------------
// echidna_handshake_reset_tb.sv
// Handshake under independent random resets
// ----------------------------------------------------------------------------

module echidna_handshake_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    WIDTH  = 16;
  localparam real   WINDOW = 0.5;

  real source_period = 10.0;
  real target_period = 50.0;
  real min_reset     = 100.0;
  real max_reset     = 300.0;
  int  resets        = 4000;
  int  seed          = 1;

  logic test_en    = 1'b0;
  logic source_clk = 1'b0;
  logic target_clk = 1'b0;
  logic source_pin = 1'b0;
  logic target_pin = 1'b0;
  logic source_rst_n;
  logic target_rst_n;
  logic source_running;
  logic target_running;
  logic [WIDTH-1:0] source_data = 16'h0001;
  logic source_taken;
  logic [WIDTH-1:0] target_data;
  logic target_strobe;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("source_period=%f", source_period));
    void'($value$plusargs("target_period=%f", target_period));
    void'($value$plusargs("min_reset=%f", min_reset));
    void'($value$plusargs("max_reset=%f", max_reset));
    void'($value$plusargs("resets=%d", resets));
    void'($urandom(seed));
  end

  initial begin
    #(real'($urandom_range(999)) / 100.0);
    forever #(source_period / 2.0) source_clk = ~source_clk;
  end

  initial begin
    #(real'($urandom_range(999)) / 100.0);
    forever #(target_period / 2.0) target_clk = ~target_clk;
  end

  echidna_reset_sync u_source_reset (.clk(source_clk), .rst_n(source_pin), .test_mode(1'b0), .sync_rst_n(source_rst_n));
  echidna_reset_sync u_target_reset (.clk(target_clk), .rst_n(target_pin), .test_mode(1'b0), .sync_rst_n(target_rst_n));
  echidna_sync u_running (.clk(target_clk), .rst_n(target_rst_n), .d(source_pin), .q(source_running));
  echidna_sync u_target_running (.clk(source_clk), .rst_n(source_rst_n), .d(target_pin), .q(target_running));

  echidna_ring_handshake #(.WIDTH(WIDTH)) dut (.*);

  // Without the qualification the monitor must report errors
  initial
    if ($test$plusargs("no_qualify"))
      force dut.source_running = 1'b1;

  // Source data never 0, so a committed 0 is a value cleared by the source reset
  always @(posedge source_clk)
    source_data <= (source_data == 16'hffff) ? 16'h0001 : source_data + 16'd1;

  // Hazard monitor: a capture edge within WINDOW of a held_data change is
  // unsafe, and its flag follows the capture down a copy of pending
  realtime    last_change = -100.0;
  realtime    last_capture = -100.0;
  logic [2:0] unsafe_pipe = '0;
  int         errors = 0;
  int         commits = 0;
  int         quiet_commits = 0;
  int         unsafe_captures = 0;
  int         unsafe_dropped = 0;
  int         cleared_commits = 0;
  int         unsafe_commits = 0;
  bit         quiet = 1'b0;

  realtime source_fall = 0;
  realtime source_rise = 0;
  realtime capture_time [3];

  always @(negedge source_pin)
    source_fall = $realtime;

  always @(posedge source_pin)
    source_rise = $realtime;

  always @(dut.held_data) begin
    last_change = $realtime;
    if ($realtime - last_capture < WINDOW)
      unsafe_pipe[0] = 1'b1;
  end

  // Values read here are those before the edge
  // Age of a committed value: the source counts up every cycle from 1 to
  // 0xffff, and a value used more than 1 us after the source held it was
  // kept through a reset of the target.
  int stale_commits = 0;
  int early_requests = 0;
  int age_cycles;

  always @(posedge target_clk) begin
    if (target_rst_n && target_strobe) begin
      commits++;
      if (quiet)
        quiet_commits++;
      age_cycles = (int'(source_data) - int'(target_data) + 65535) % 65535;
      if (target_data != '0 && age_cycles * source_period > 1000.0) begin
        errors++;
        stale_commits++;
        if (errors <= 5)
          $display("ERROR [%0t] committed a value %0.1f ns old", $realtime, age_cycles * source_period);
      end
      if (target_data == '0) begin
        errors++;
        cleared_commits++;
        if (errors <= 5)
          $display("ERROR [%0t] committed the cleared value: captured at %0.2f, source pin low %0.2f to %0.2f (%0.2f ns), capture %0.2f ns after the fall",
                   $realtime, capture_time[2], source_fall, source_rise, source_rise - source_fall,
                   capture_time[2] - source_fall);
      end
      if (unsafe_pipe[2]) begin
        errors++;
        unsafe_commits++;
        if (errors <= 5)
          $display("ERROR [%0t] committed a capture taken while held_data changed", $realtime);
      end
    end
    if (target_rst_n && unsafe_pipe[2]) begin
      unsafe_captures++;
      if (!target_strobe)
        unsafe_dropped++;
    end
    unsafe_pipe = {unsafe_pipe[1:0], target_rst_n && dut.capture && ($realtime - last_change < WINDOW)};
    if (dut.capture)
      last_capture = $realtime;
    capture_time[2] = capture_time[1];
    capture_time[1] = capture_time[0];
    capture_time[0] = dut.capture ? $realtime : -1.0;
    if (!target_rst_n)
      unsafe_pipe = '0;
  end

  // A request must not rise while the target still acknowledges the last
  // one. An acknowledge that the target's own reset sets is not one of a
  // transfer.
  bit transfer_acknowledged = 1'b0;

  always @(posedge dut.acknowledge)
    transfer_acknowledged = target_rst_n;

  always @(negedge dut.acknowledge or negedge target_rst_n)
    transfer_acknowledged = 1'b0;

  always @(posedge dut.request)
    if (transfer_acknowledged) begin
      errors++;
      early_requests++;
      if (errors <= 5)
        $display("ERROR [%0t] request rose while the acknowledge was high", $realtime);
    end

  // The target must never take a request that rose before its last reset,
  // since the source may not have seen that reset yet. A reset that falls at
  // the capture edge itself clears what that edge takes.
  realtime request_rise = -100.0;
  realtime target_fall  = -100.0;
  int      stale_requests = 0;

  always @(posedge dut.request)
    request_rise = $realtime;

  always @(negedge target_pin)
    target_fall = $realtime;

  always @(posedge target_clk)
    if (target_rst_n && dut.capture && request_rise < target_fall && target_fall < $realtime) begin
      errors++;
      stale_requests++;
      if (errors <= 5)
        $display("ERROR [%0t] took a request raised %0.2f ns before the target's reset", $realtime,
                 target_fall - request_rise);
    end

  // Independent random resets, then a quiet time in which transfers must resume
  initial begin
    #1;
    source_pin = 1'b0;
    target_pin = 1'b0;
    #(max_reset);
    source_pin = 1'b1;
    target_pin = 1'b1;
    for (int n = 0; n < resets; n++) begin
      #(real'($urandom_range(100000)) / 100.0);
      fork
        if ($urandom_range(2) != 0 && !$test$plusargs("target_only")) begin
          #(real'($urandom_range(1000)) / 100.0);
          source_pin = 1'b0;
          #(min_reset + real'($urandom_range(int'((max_reset - min_reset) * 100.0))) / 100.0);
          source_pin = 1'b1;
        end
        if ($urandom_range(2) != 0 && !$test$plusargs("source_only")) begin
          #(real'($urandom_range(1000)) / 100.0);
          target_pin = 1'b0;
          #(min_reset + real'($urandom_range(int'((max_reset - min_reset) * 100.0))) / 100.0);
          target_pin = 1'b1;
        end
      join
    end
    quiet = 1'b1;
    #(40 * (source_period + target_period));
    if (quiet_commits < 2) begin
      errors++;
      $display("ERROR no commit after the last reset");
    end
    $display("commits %0d, after the last reset %0d, unsafe captures %0d (dropped %0d), cleared value committed %0d, unsafe committed %0d, stale committed %0d, early requests %0d, requests taken across a reset %0d, errors %0d",
             commits, quiet_commits, unsafe_captures, unsafe_dropped, cleared_commits, unsafe_commits, stale_commits,
             early_requests, stale_requests, errors);
    if (errors == 0)
      $display("handshake_reset: PASS");
    else
      $display("handshake_reset: FAIL");
    $finish;
  end

endmodule
