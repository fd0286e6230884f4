// ----------------------------------------------------------------------------
// echidna_ce_tb.sv
// Self-checking testbench of the engine top level
// ----------------------------------------------------------------------------

module echidna_ce_tb;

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

  // ==========================================================================
  // Common steps
  // ==========================================================================

  localparam logic [7:0] CTX_ENABLE    = 8'h00;
  localparam logic [7:0] K1_VALID      = 8'h01;
  localparam logic [7:0] STATUS        = 8'h03;
  localparam logic [7:0] REFUSED_COUNT = 8'h08;

  function automatic logic [15:0] bit_of(input int ctx);
    return 16'(1) << ctx;
  endfunction

  task automatic prepare(input logic [15:0] contexts);
    /* verilator unroll_disable */
    for (int c = 0; c < 16; c++)
      if (contexts[c])
        u_env.prepare_context(c);
    u_env.wait_keys(contexts, contexts);
  endtask

  // Waits until a key word has been offered for the given time without being taken.
  task automatic expect_key_held(input longint since, input int length_ns, input string reason);
    u_env.wait_ns(length_ns);
    if (u_env.key_first_cycle > since)
      u_env.report($sformatf("key word accepted while %s", reason));
  endtask

  // Reloads the keys of one context after a reset and shows that its units are processed again.
  task automatic recover(input int ctx, input bit core_was_reset);
    logic [15:0] value;

    if (core_was_reset) begin
      u_env.seed_words(20);
      u_env.wait_seeded();
    end
    u_env.ring_read(CTX_ENABLE, value);
    if (value !== u_env.ring_enable)
      u_env.report($sformatf("CTX_ENABLE reads %h after the reset, expected %h", value, u_env.ring_enable));
    if (u_env.k1_state[ctx] != ON || u_env.k2_state[ctx] != ON) begin
      if (u_env.ring_enable[ctx])
        u_env.set_enable(u_env.ring_enable & ~bit_of(ctx));
      prepare(bit_of(ctx));
    end
    if (!u_env.ring_enable[ctx])
      u_env.set_enable(u_env.ring_enable | bit_of(ctx));
    u_env.send_unit(4'(ctx), 1'($urandom));
    u_env.wait_idle();
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    int     units = 6;
    int     first;
    longint cycles;
    longint bits;
    longint rate;

    void'($value$plusargs("units=%d", units));
    u_env.start_up();
    prepare(16'h000e);
    u_env.set_enable(16'h000e);

    first = u_env.done_units.size();
    /* verilator unroll_disable */
    for (int n = 0; n < units; n++)
      u_env.send_unit(4'(1 + n % 3), 1'(n % 2));
    u_env.wait_idle();

    // Steady state: from the last beat of the first unit to the last beat of the last.
    if (u_env.done_units.size() == first + units) begin
      cycles = u_env.done_units[first + units - 1].last_cycle - u_env.done_units[first].last_cycle;
      bits = longint'(units - 1) * 4096 * 8;
      rate = bits * 1000 / cycles;
      $display("steady part: %0d bits in %0d cycles", bits, cycles);
      $display("FIGURE bits_per_kcycle %0d", rate);
      $display("FIGURE sboxes 4");
      if (rate < 15840)
        u_env.report($sformatf("throughput %0d bits per 1000 cycles is below 15840", rate));
    end else begin
      u_env.report("workload units missing, no throughput figure");
    end
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Mixed contexts, directions and backpressure
  // ==========================================================================

  task automatic test_mixed();
    logic [15:0] value;
    int contexts [5] = '{0, 4, 7, 15, 9};
    int stalled_units = 5;

    u_env.start_up();
    prepare(16'h8091);
    u_env.set_enable(16'h8091);

    u_env.valid_percent = 60;
    u_env.ready_percent = 50;
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) begin
      input_unit unit = u_env.make_unit(4'(contexts[$urandom_range(4)]), 1'($urandom));
      unit.scramble_user = 1'b1;
      u_env.send_queue.push_back(unit);
    end
    u_env.wait_sent();

    // Both egress buffers fill while m_axis is held, and the ingress must stop taking beats.
    u_env.stall = 1'b1;
    /* verilator unroll_disable */
    for (int n = 0; n < stalled_units; n++)
      u_env.send_unit(4'(contexts[n % 4]), 1'(n % 2));
    u_env.wait_cycles(12000);
    if (u_env.units_sent - 6 >= stalled_units)
      u_env.report("ingress took every unit while the host output was stalled");
    u_env.ring_read(STATUS, value);
    if (value[1] !== 1'b1)
      u_env.report($sformatf("STATUS %h not busy during the stall", value));
    u_env.note($sformatf("stall: %0d of %0d units taken", u_env.units_sent - 6, stalled_units));
    u_env.stall = 1'b0;
    u_env.wait_idle();

    u_env.valid_percent = 100;
    u_env.ready_percent = 100;
    u_env.wait_ns(1500);
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Key loads
  // ==========================================================================

  task automatic test_keys();
    longint since;
    longint drained;
    logic [15:0] value;

    u_env.start_up();
    prepare(16'h0006);
    u_env.set_enable(16'h0006);

    // Load while two other contexts stream
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++)
      u_env.send_unit(4'(1 + n % 2), 1'(n % 2));
    u_env.wait_cycles(1200);
    u_env.prepare_context(5);
    if (u_env.out_queue.size() == 0)
      u_env.report("key load for context 5 did not overlap traffic");
    u_env.wait_keys(16'h0020, 16'h0020);
    u_env.wait_idle();
    u_env.set_enable(16'h0026);
    u_env.send_unit(4'd5, 1'b1);
    u_env.wait_idle();

    // Load held by a unit still arriving, once in each ingress buffer
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      int id = u_env.next_unit_id;
      u_env.send_unit(4'd0, 1'(n));
      while (u_env.sending == null || u_env.sending.id != id || u_env.send_beat < 100)
        u_env.wait_cycles(1);
      u_env.valid_percent = 0;
      since = u_env.key_first_cycle;
      fork
        u_env.load_key(0, 1'(n), u_env.random_key());
        begin
          expect_key_held(since, 2500, "context 0 has a unit still arriving");
          u_env.ring_read(STATUS, value);
          if (value[1] !== 1'b1)
            u_env.report($sformatf("STATUS %h not busy while a unit is arriving", value));
          u_env.valid_percent = 100;
          u_env.wait_idle();
          drained = u_env.done_units[$].last_cycle;
        end
      join
      if (u_env.key_first_cycle <= drained)
        u_env.report($sformatf("key word for context 0 taken at cycle %0d, before its last beat at %0d",
                               u_env.key_first_cycle, drained));
      u_env.wait_keys(n == 0 ? 16'h0001 : 16'h0000, n == 1 ? 16'h0001 : 16'h0000);
    end

    // Load for an enabled context, then for one still in flight
    u_env.stall = 1'b1;
    u_env.send_unit(4'd1, 1'b0);
    u_env.wait_sent();
    since = u_env.key_first_cycle;
    fork
      u_env.load_key(1, 1'b0, u_env.random_key());
      begin
        expect_key_held(since, 2000, "context 1 is enabled");
        u_env.set_enable(16'h0024);
        u_env.send_unit(4'd1, 1'b1);
        u_env.wait_sent();
        expect_key_held(since, 3000, "context 1 has units in flight");
        u_env.stall = 1'b0;
        u_env.wait_idle();
        drained = u_env.done_units[$].last_cycle;
      end
    join
    if (u_env.key_first_cycle <= drained)
      u_env.report($sformatf("key word for context 1 taken at cycle %0d, before its last beat at %0d",
                             u_env.key_first_cycle, drained));
    u_env.load_key(1, 1'b1, u_env.random_key());
    u_env.wait_keys(16'h0002, 16'h0002);
    u_env.set_enable(16'h0026);
    u_env.send_unit(4'd1, 1'b0);
    u_env.wait_idle();

    // Contexts with no key, K1 only and K2 only
    u_env.load_key(10, 1'b0, u_env.random_key());
    u_env.load_key(11, 1'b1, u_env.random_key());
    u_env.wait_keys(16'h0400, 16'h0800);
    u_env.set_enable(16'h0e26);
    u_env.send_unit(4'd9, 1'b0);
    u_env.send_unit(4'd10, 1'b1);
    u_env.send_unit(4'd11, 1'b0);
    u_env.wait_idle();

    // Discarded loads: key_last early, then missing on word 12
    u_env.load_key(12, 1'b1, u_env.random_key());
    u_env.key_words(12, 1'b0, u_env.random_key(), 8, 1'b1);
    u_env.key_words(12, 1'b0, u_env.random_key(), 17, 1'b1);
    u_env.wait_keys(16'h0000, 16'h1000);
    u_env.wait_ns(1500);
    u_env.ring_read(K1_VALID, value);
    if (value[12] !== 1'b0)
      u_env.report("K1_VALID[12] set by a discarded load");
    u_env.set_enable(16'h1e26);
    u_env.send_unit(4'd12, 1'b0);
    u_env.wait_idle();
    u_env.set_enable(16'h0e26);
    u_env.load_key(12, 1'b0, u_env.random_key());
    u_env.wait_keys(16'h1000, 16'h1000);
    u_env.set_enable(16'h1e26);
    u_env.send_unit(4'd12, 1'b1);
    u_env.wait_idle();

    // A header during the K2 expansion is refused. A round key takes at least four S-box
    // passes of four cycles each, so no expansion ends within 224 cycles of its last word.
    u_env.load_key(13, 1'b0, u_env.random_key());
    u_env.wait_keys(16'h2000, 16'h0000);
    u_env.load_key(13, 1'b1, u_env.random_key());
    since = u_env.key_done_cycle;
    u_env.k2_state[13] = OFF;
    fork
      u_env.ring_write(CTX_ENABLE, 16'h3e26);
    join_none
    u_env.wait_ns(1000.0 + u_env.ring_period * 4);
    u_env.send_unit(4'd13, 1'b0);
    while (u_env.out_queue.size() == 0 || u_env.out_queue[$].id != u_env.next_unit_id - 1)
      u_env.wait_cycles(1);
    u_env.k2_state[13] = UNSURE;
    if (u_env.out_queue[$].header_cycle - since >= 224)
      u_env.report($sformatf("header came %0d cycles after the K2 load, too late to test",
                             u_env.out_queue[$].header_cycle - since));
    u_env.wait_keys(16'h2000, 16'h2000);
    u_env.send_unit(4'd13, 1'b1);
    u_env.wait_idle();

    // Core reset in mid-load; the key manager then sends the rest of the load.
    since = u_env.key_first_cycle;
    fork
      u_env.key_words(6, 1'b0, u_env.random_key(), 12, 1'b1, 30);
      begin
        while (u_env.key_first_cycle == since)
          u_env.wait_cycles(1);
        u_env.wait_cycles(8);
        u_env.reset_core(200);
        u_env.wait_cycles(20);
        u_env.seed_words(20);
      end
    join
    u_env.wait_seeded();
    u_env.load_key(6, 1'b1, u_env.random_key());
    u_env.wait_keys(16'h0000, 16'h0040);
    u_env.set_enable(16'h3e66);
    u_env.send_unit(4'd6, 1'b0);
    u_env.send_unit(4'd1, 1'b1);
    u_env.wait_idle();
    u_env.set_enable(16'h0000);
    u_env.load_key(6, 1'b0, u_env.random_key());
    u_env.wait_keys(16'h0040, 16'h0040);
    u_env.set_enable(16'h0040);
    u_env.send_unit(4'd6, 1'b1);
    u_env.wait_idle();
    u_env.wait_ns(1500);
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Reseeding and ring
  // ==========================================================================

  task automatic test_ring();
    logic [15:0] value;
    logic [7:0] unused [4] = '{8'h09, 8'h10, 8'h7f, 8'hff};
    longint since;

    u_env.start_up();
    prepare(16'h0108);
    u_env.set_enable(16'h0108);

    // Reseed under traffic
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++)
      u_env.send_unit(n % 2 ? 4'd8 : 4'd3, 1'($urandom));
    u_env.wait_cycles(1500);
    u_env.seed_words(25, 40);
    u_env.wait_idle();

    // Every register, unused addresses and read-only writes
    u_env.send_unit(4'd2, 1'b0);
    u_env.send_unit(4'd11, 1'b1);
    u_env.wait_idle();
    u_env.wait_ns(1500);
    u_env.check_registers();
    /* verilator unroll_disable */
    foreach (unused[i]) begin
      u_env.ring_read(unused[i], value);
      if (value !== 16'h0)
        u_env.report($sformatf("unused address %h reads %h", unused[i], value));
      u_env.u_ring.write(unused[i], 16'($urandom));
    end
    u_env.u_ring.write(K1_VALID, 16'hffff);
    u_env.u_ring.write(8'h02, 16'hffff);
    u_env.u_ring.write(STATUS, 16'hffff);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      u_env.ring_write(8'h04 + 8'(i), 16'($urandom));
    u_env.wait_ns(1500);
    u_env.check_registers();
    u_env.ring_write(REFUSED_COUNT, 16'($urandom));
    u_env.wait_ns(1500);
    u_env.ring_read(REFUSED_COUNT, value);
    if (value !== 16'h0)
      u_env.report($sformatf("REFUSED_COUNT reads %0d after its clear", value));
    u_env.check_registers();

    // Other nodes' transactions between this node's own, back to back
    fork
      u_env.u_ring.foreign(40);
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++)
        u_env.ring_read(8'($urandom_range(8)), value);
    join
    u_env.u_ring.drain();

    // Ring reset alone in mid-traffic
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++)
      u_env.send_unit(4'd3, 1'(n % 2));
    while (u_env.out_queue.size() == 0)
      u_env.wait_cycles(1);
    u_env.wait_cycles($urandom_range(600, 100));
    u_env.reset_ring(150);
    u_env.wait_ns(400);
    u_env.ring_read(CTX_ENABLE, value);
    if (value !== 16'h0)
      u_env.report($sformatf("CTX_ENABLE reads %h after the ring reset", value));
    u_env.wait_idle();
    u_env.set_enable(16'h0108);
    u_env.send_unit(4'd3, 1'b0);
    u_env.send_unit(4'd8, 1'b1);
    u_env.wait_idle();

    // Core reset alone; STATUS reads zero until the core reports again
    u_env.send_unit(4'd8, 1'b0);
    u_env.wait_cycles(1500);
    fork
      u_env.reset_core(3000);
      begin
        u_env.wait_ns(1500);
        u_env.ring_read(STATUS, value);
        if (value !== 16'h0)
          u_env.report($sformatf("STATUS reads %h during the core reset", value));
      end
    join
    u_env.ring_read(CTX_ENABLE, value);
    if (value !== 16'h0108)
      u_env.report($sformatf("CTX_ENABLE reads %h after the core reset", value));

    // Nothing is seeded or loaded while the seed port stays idle
    since = u_env.key_first_cycle;
    fork
      u_env.load_key(4, 1'b0, u_env.random_key());
      begin
        expect_key_held(since, 2500, "no seed word has arrived since the core reset");
        u_env.ring_read(STATUS, value);
        if (value[2] !== 1'b1 || value[0] !== 1'b0)
          u_env.report($sformatf("STATUS %h with no seed word since the core reset", value));
        u_env.seed_words(20);
      end
    join
    u_env.wait_seeded();
    u_env.wait_keys(16'h0010, 16'h0000);
    while (u_env.enable_state(3) != ON)
      u_env.wait_cycles(1);

    // The enables are sent to the core again, so a load for context 3 must wait.
    since = u_env.key_first_cycle;
    fork
      u_env.load_key(3, 1'b0, u_env.random_key());
      begin
        expect_key_held(since, 2000, "context 3 is enabled after the core reset");
        u_env.set_enable(16'h0100);
      end
    join
    u_env.load_key(3, 1'b1, u_env.random_key());
    u_env.wait_keys(16'h0008, 16'h0008);
    u_env.set_enable(16'h0108);
    u_env.send_unit(4'd3, 1'b1);
    u_env.send_unit(4'd8, 1'b0);
    u_env.wait_idle();
    u_env.wait_ns(1500);
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  task automatic test_reset_traffic();
    longint since;
    int     base;

    u_env.start_up();
    prepare(16'h0044);
    u_env.set_enable(16'h0044);

    // Core reset with a unit, a key load and a seed word waiting across the release
    base = u_env.units_received;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      u_env.send_unit(n % 2 ? 4'd6 : 4'd2, 1'(n % 2));
    while (u_env.units_received < base + 1 || u_env.out_beat < 100)
      u_env.wait_cycles(1);
    since = u_env.key_first_cycle;
    fork
      u_env.reset_core(real'($urandom_range(300, 100)));
      begin
        u_env.wait_ns(50);
        u_env.send_unit(4'd2, 1'b0);
        u_env.load_key(9, 1'b0, u_env.random_key());
      end
      begin
        u_env.wait_ns(60);
        u_env.seed_words(20);
      end
    join
    if (u_env.key_first_cycle <= since)
      u_env.report("key load after the core reset never started");
    else if (u_env.key_first_cycle <= u_env.seeded_cycle)
      u_env.report("key word accepted before the seed was absorbed");
    u_env.wait_keys(16'h0200, 16'h0000);
    u_env.wait_idle();
    recover(6, 1'b0);
    recover(2, 1'b0);

    // Ring reset with flits offered in reset and in the first cycle after
    base = u_env.units_received;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      u_env.send_unit(n % 2 ? 4'd6 : 4'd2, 1'(n % 2));
    while (u_env.units_received < base + 1 || u_env.out_beat < 200)
      u_env.wait_cycles(1);
    u_env.u_ring.flood = 1'b1;
    u_env.reset_ring(real'($urandom_range(300, 100)));
    u_env.wait_ns(u_env.ring_period * 4);
    u_env.u_ring.flood = 1'b0;
    u_env.wait_ns(u_env.ring_period * 2);
    recover(2, 1'b0);
    recover(6, 1'b0);
    u_env.wait_ns(1500);
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Minimum reset length
  // ==========================================================================

  bit activity_done = 1'b0;

  task automatic random_activity();
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++)
      u_env.send_unit(4'($urandom_range(1, 2)), 1'($urandom));
    u_env.u_ring.foreign(4);
    activity_done = 1'b0;
    fork
      begin
        u_env.load_key(7, 1'($urandom), u_env.random_key(), 50);
        activity_done = 1'b1;
      end
    join_none
  endtask

  task automatic test_reset_minimum();
    int order [3] = '{0, 1, 2};
    logic [15:0] value;

    // Power-up from an unknown state
    u_env.reset_both(100.0);
    u_env.wait_cycles(4);
    u_env.seed_words(20);
    u_env.wait_seeded();
    u_env.check_registers();
    recover(1, 1'b0);
    recover(2, 1'b0);

    order.shuffle();
    /* verilator unroll_disable */
    foreach (order[i]) begin
      random_activity();
      u_env.wait_cycles($urandom_range(3000, 200));
      u_env.wait_ns(real'($urandom_range(99)) / 10.0);
      case (order[i])
        0: begin
          u_env.note("core reset of 100 ns");
          u_env.reset_core(100.0);
        end
        1: begin
          u_env.note("ring reset of 100 ns");
          u_env.reset_ring(100.0);
        end
        default: begin
          u_env.note("both resets of 100 ns");
          u_env.reset_both(100.0);
        end
      endcase
      // A load cut by a core reset is abandoned; otherwise the key manager completes it.
      if (order[i] != 1) begin
        disable fork;
        u_env.key_valid = 1'b0;
        u_env.key_last = 1'b0;
      end else begin
        while (!activity_done)
          u_env.wait_cycles(1);
      end
      u_env.wait_cycles(4);
      u_env.wait_idle();
      recover(1, order[i] != 1);
      recover(2, 1'b0);
    end
    u_env.wait_ns(1500);
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Reset swept over the ring-clock cycle and the handshake
  // ==========================================================================

  // Each step first restarts the crossings with a reset released at a fixed phase of
  // ring_clk, so the reset under test lands at a known point of the handshake cycle.
  task automatic test_reset_sweep();
    string kind = "ring";
    int    steps = 40;
    real   step_ns;

    void'($value$plusargs("reset=%s", kind));
    void'($value$plusargs("steps=%d", steps));
    step_ns = u_env.clk_period + 0.25;
    u_env.watchdog_ns = 300000.0 + steps * 100000.0;
    u_env.start_up();
    prepare(16'h0020);
    u_env.set_enable(16'h0020);

    /* verilator unroll_disable */
    for (int k = 0; k < steps; k++) begin
      bit core = kind == "core" || (kind == "both" && k % 2 == 1);
      @(posedge ring_clk);
      u_env.wait_ns(3.0);
      if (core)
        u_env.reset_core(200.0);
      else
        u_env.reset_ring(200.0);
      repeat (20) @(posedge ring_clk);
      u_env.wait_ns(3.0 + k * step_ns);
      if (core)
        u_env.reset_core(100.0);
      else
        u_env.reset_ring(100.0);
      if (!core) begin
        u_env.send_unit(4'd5, 1'b0);
        u_env.wait_sent();
      end
      recover(5, core);
    end
    u_env.wait_ns(1500);
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Framing errors
  // ==========================================================================

  task automatic test_framing();
    int lengths [6] = '{1, 2, 3, 100, 513, 0};
    u_env.start_up();
    prepare(16'h0080);
    u_env.set_enable(16'h0080);

    u_env.valid_percent = 80;
    u_env.send_unit(4'd7, 1'b0);
    /* verilator unroll_disable */
    foreach (lengths[i]) begin
      if (lengths[i] == 0)
        u_env.send_unit(4'd7, 1'b1, FRAME_NO_LAST);
      else
        u_env.send_unit(4'd7, 1'b1, FRAME_EARLY_LAST, lengths[i]);
      if (i % 2 == 1)
        u_env.send_unit(4'd7, 1'(i % 4 == 1));
    end
    u_env.send_unit(4'd7, 1'b0, FRAME_EARLY_LAST, $urandom_range(512, 4));
    u_env.send_unit(4'd7, 1'b1);
    u_env.wait_idle();
    u_env.wait_ns(1500);
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Lane order record
  // ==========================================================================

  // A streaming lane can keep one slot turn empty for a key write, so K1 loads at random
  // points of full-rate traffic change the order and the grouping in which the lanes take
  // their blocks. Over a run every lane then lands in every entry of the egress's record.
  task automatic test_order();
    int units = 8;
    int loads = 0;

    void'($value$plusargs("units=%d", units));
    u_env.start_up();
    prepare(16'h0003);
    u_env.set_enable(16'h0003);

    /* verilator unroll_disable */
    for (int n = 0; n < units; n++)
      u_env.send_unit(4'(n % 2), 1'(n % 2));
    while (u_env.out_queue.size() == 0)
      u_env.wait_cycles(1);
    while (u_env.sending != null || u_env.send_queue.size() > 0) begin
      u_env.wait_cycles($urandom_range(300));
      u_env.load_key(2 + loads % 4, 1'b0, u_env.random_key(), 50);
      loads++;
    end
    u_env.wait_idle();
    u_env.note($sformatf("%0d K1 loads under traffic", loads));
    if (loads < 8)
      u_env.report($sformatf("only %0d K1 loads overlapped the traffic", loads));
    u_env.wait_keys(16'h003c, 16'h0000);
    u_env.wait_ns(1500);
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Key load and tweak request timing
  // ==========================================================================

  localparam int K1_VALID_IDLE    = 294;
  localparam int K2_VALID_IDLE    = 291;
  localparam int K1_VALID_STREAM  = 400;
  localparam int REQUEST_IDLE     = 8;
  localparam int REQUEST_QUEUED   = 302;

  // Handshake cycles, counted as the env counts header acceptance
  longint key_handshake = 0;
  longint header_handshake [$];

  always @(posedge clk) begin
    if (rst_n && key_valid && key_ready === 1'b1)
      key_handshake = u_env.cycle;
    if (rst_n && s_axis_tvalid && s_axis_tready === 1'b1)
      header_handshake.push_back(u_env.cycle);
  end

  // A discarded one-word load for context 15, whose handshake shows when the port takes a word again
  task automatic probe_key_port(output longint taken);
    u_env.key_words(15, 1'b1, u_env.random_key(), 1, 1'b1);
    taken = key_handshake;
  endtask

  // Offers a unit so that its first header beat meets s_axis_tready in the given cycle.
  task automatic send_unit_in(input logic [3:0] ctx, input longint target, output output_unit unit);
    int id = u_env.next_unit_id;
    do begin
      @(posedge clk);
      #1;
    end while (u_env.cycle < target);
    if (u_env.cycle != target)
      u_env.report($sformatf("unit for cycle %0d offered too late", target));
    u_env.send_unit(ctx, 1'b0);
    while (u_env.out_queue.size() == 0 || u_env.out_queue[$].id != id)
      u_env.wait_cycles(1);
    unit = u_env.out_queue[$];
    if (unit.header_cycle != target)
      u_env.report($sformatf("header of unit %0d accepted in cycle %0d, offered for %0d", id, unit.header_cycle, target));
  endtask

  // Loads a key of a disabled context, enables the context during the expansion, and sends a
  // unit whose header comes the given number of cycles after the last key word.
  task automatic probe_valid(input int ctx, input bit tweak, input int after, input bit expect_valid);
    longint      last;
    longint      taken;
    output_unit  unit;
    int          expected = tweak ? K2_VALID_IDLE : K1_VALID_IDLE;
    string       name = tweak ? "K2" : "K1";

    u_env.load_key(ctx, tweak, u_env.random_key());
    last = key_handshake;
    fork
      u_env.ring_write(CTX_ENABLE, u_env.ring_enable | bit_of(ctx));
      probe_key_port(taken);
      send_unit_in(4'(ctx), last + after, unit);
    join
    u_env.wait_idle();
    if (unit.refused_seen == expect_valid)
      u_env.report($sformatf("%s of context %0d %s for a header %0d cycles after its last word", name, ctx,
                             expect_valid ? "not yet valid" : "already valid", after));
    if (taken - last != expected + 1)
      u_env.report($sformatf("%s of context %0d: next load taken %0d cycles after the last word, expected %0d", name,
                             ctx, taken - last, expected + 1));
    u_env.note($sformatf("%s idle: header at +%0d %s, next word taken at +%0d", name, after,
                         unit.refused_seen ? "refused" : "processed", taken - last));
    u_env.set_enable(u_env.ring_enable & ~bit_of(ctx));
    u_env.wait_keys(tweak ? 16'h0000 : bit_of(ctx), tweak ? bit_of(ctx) : 16'h0000);
  endtask

  task automatic test_timing();
    int      episodes = 6;
    longint  last;
    longint  taken;
    longint  second;

    void'($value$plusargs("episodes=%d", episodes));
    u_env.start_up();

    // Key valid with the engine idle
    u_env.load_key(6, 1'b1, u_env.random_key());
    u_env.load_key(7, 1'b0, u_env.random_key());
    u_env.wait_keys(16'h0080, 16'h0040);
    probe_valid(6, 1'b0, K1_VALID_IDLE - 1, 1'b0);
    probe_valid(6, 1'b0, K1_VALID_IDLE, 1'b1);
    probe_valid(7, 1'b1, K2_VALID_IDLE - 1, 1'b0);
    probe_valid(7, 1'b1, K2_VALID_IDLE, 1'b1);

    // Tweak requests: two units ended at their first data beat, then a whole one
    u_env.set_enable(16'h00c0);
    header_handshake.delete();
    u_env.send_unit(4'd6, 1'b0, FRAME_EARLY_LAST, 3);
    u_env.send_unit(4'd7, 1'b1, FRAME_EARLY_LAST, 3);
    u_env.send_unit(4'd6, 1'b1);
    u_env.wait_idle();
    if (header_handshake.size() < 7) begin
      u_env.report("tweak request units incomplete");
    end else begin
      second = header_handshake[1];
      u_env.note($sformatf("tweak requests: next headers at +%0d and +%0d", header_handshake[3] - second,
                           header_handshake[6] - second));
      if (header_handshake[3] - second != REQUEST_IDLE)
        u_env.report($sformatf("header %0d cycles after the request to an idle unit, expected %0d",
                               header_handshake[3] - second, REQUEST_IDLE));
      if (header_handshake[6] - second != REQUEST_QUEUED)
        u_env.report($sformatf("header %0d cycles after the request ahead of a queued one, expected %0d",
                               header_handshake[6] - second, REQUEST_QUEUED));
    end

    // K1 load while all four lanes stream at full rate. Each episode starts from an idle
    // engine with one unit, whose whole input is taken before its first block is dispatched,
    // so no tweak request falls into the expansion.
    u_env.set_enable(16'h0000);
    prepare(16'h0003);
    u_env.set_enable(16'h0003);
    /* verilator unroll_disable */
    for (int e = 0; e < episodes; e++) begin
      int id = u_env.next_unit_id;
      bit tweak = e == episodes - 1;
      u_env.send_unit(4'(e % 2), 1'($urandom));
      u_env.wait_sent();
      u_env.wait_cycles($urandom_range(200, 20));
      u_env.load_key(2 + e % 4, tweak, u_env.random_key());
      last = key_handshake;
      probe_key_port(taken);
      if (u_env.out_queue.size() == 0 || u_env.out_queue[0].id != id || u_env.out_beat != 0)
        u_env.report("key load in the streaming episode did not overlap the dispatch");
      u_env.note($sformatf("%s while streaming: next word taken at +%0d", tweak ? "K2" : "K1", taken - last));
      if (tweak && taken - last != K2_VALID_IDLE + 1)
        u_env.report($sformatf("K2 while streaming: next load taken %0d cycles after the last word, expected %0d",
                               taken - last, K2_VALID_IDLE + 1));
      if (!tweak && taken - last > K1_VALID_STREAM + 1)
        u_env.report($sformatf("K1 while streaming: next load taken %0d cycles after the last word, limit %0d",
                               taken - last, K1_VALID_STREAM + 1));
      u_env.wait_idle();
    end
    u_env.wait_keys(16'h003f, 16'h000b);
    u_env.wait_ns(1500);
    u_env.check_registers();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each run has its own process, which keeps the generated code of each one small.
  function automatic bit selected(input string name);
    return u_env.test_name == name;
  endfunction

  initial begin
    #1;
    u_env.note($sformatf("test %s, seed %0d, clk %0.2f ns, ring_clk phase %0.2f ns", u_env.test_name, u_env.seed,
                         u_env.clk_period, u_env.ring_phase));
    if (!(selected("workload") || selected("mixed") || selected("keys") || selected("ring")
          || selected("reset_traffic") || selected("reset_minimum") || selected("reset_sweep") || selected("framing")
          || selected("order") || selected("timing"))) begin
      u_env.report($sformatf("unknown test %s", u_env.test_name));
      u_env.finish();
    end
  end

  // Both resets stay released for 300 ns at power-up, so every reset synchronizer settles
  // high and the first pulse gives each register a falling reset edge in simulation.
  localparam realtime POWER_UP = 300.0;

  initial begin
    #(POWER_UP);
    if (selected("workload")) begin
      test_workload();
      u_env.finish();
    end
  end

  initial begin
    #(POWER_UP);
    if (selected("mixed")) begin
      test_mixed();
      u_env.finish();
    end
  end

  initial begin
    #(POWER_UP);
    if (selected("keys")) begin
      test_keys();
      u_env.finish();
    end
  end

  initial begin
    #(POWER_UP);
    if (selected("ring")) begin
      test_ring();
      u_env.finish();
    end
  end

  initial begin
    #(POWER_UP);
    if (selected("reset_traffic")) begin
      test_reset_traffic();
      u_env.finish();
    end
  end

  initial begin
    #(POWER_UP);
    if (selected("reset_minimum")) begin
      test_reset_minimum();
      u_env.finish();
    end
  end

  initial begin
    #(POWER_UP);
    if (selected("reset_sweep")) begin
      test_reset_sweep();
      u_env.finish();
    end
  end

  initial begin
    #(POWER_UP);
    if (selected("framing")) begin
      test_framing();
      u_env.finish();
    end
  end

  initial begin
    #(POWER_UP);
    if (selected("order")) begin
      test_order();
      u_env.finish();
    end
  end

  initial begin
    #(POWER_UP);
    if (selected("timing")) begin
      test_timing();
      u_env.finish();
    end
  end

endmodule
