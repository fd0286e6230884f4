// ----------------------------------------------------------------------------
// echidna_ce_fault_tb.sv
// Forced faults in a lane and in the egress
// ----------------------------------------------------------------------------

module echidna_ce_fault_tb;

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

  localparam int FAULT_LANE = 1;

  // Lane 1 results 0 to 63 belong to unit 0, so result 96 is block 129 of unit 1.
  // The extra result is placed halfway between two results of the lane.
  localparam int FAULT_RESULT = 96;
  localparam int EXTRA_GAP    = 16;
  localparam int SETTLE       = 200;

  int expect_count = 1;
  int lane_blocks = 0;
  int lane_errors = 0;

  // ==========================================================================
  // Observation of lane 1
  // ==========================================================================

  always @(posedge clk) begin
    if (dut.u_lane1.in_valid && dut.u_lane1.in_ready)
      lane_blocks++;
    if (dut.u_lane1.out_valid && dut.u_lane1.out_ready && dut.u_lane1.out_error)
      lane_errors++;
  end

  // ==========================================================================
  // Fault
  // ==========================================================================

  // One state bit of slot 2 of the duplicate datapath is inverted for one update period,
  // as a single upset would. At full rate every slot holds a block, so exactly one block differs.
  task automatic upset();
    @(negedge clk);
    force dut.u_lane1.u_datapath1.g_slot[2].g_share[1].words[77] = ~dut.u_lane1.u_datapath1.g_slot[2].g_share[1].words[77];
    @(negedge clk);
    release dut.u_lane1.u_datapath1.g_slot[2].g_share[1].words[77];
    u_env.note($sformatf("state bit inverted after %0d blocks entered lane %0d", lane_blocks, FAULT_LANE));
  endtask

  // ==========================================================================
  // Egress drain counter
  // ==========================================================================

  int egress_blocks = 0;
  int order_block = 356;
  int order_offset = 1;

  always @(posedge clk) begin
    if (dut.u_dispatch.u_egress.block_done)
      egress_blocks++;
  end

  // The counter is moved once, as a single upset would, and then counts on from the new value.
  task automatic move_drain_block();
    logic [7:0] moved;

    @(negedge clk);
    moved = dut.u_dispatch.u_egress.drain_block + 8'(order_offset);
    force dut.u_dispatch.u_egress.drain_block = moved;
    @(negedge clk);
    release dut.u_dispatch.u_egress.drain_block;
    u_env.note($sformatf("drain block moved to %0d after %0d egress blocks, cycle %0d", moved, egress_blocks,
                         u_env.cycle));
  endtask

  // ==========================================================================
  // Lane 1 results at the egress
  // ==========================================================================

  int           egress_results = 0;
  longint       fault_cycle = 0;
  logic [127:0] extra_data;

  always @(posedge clk) begin
    if (dut.u_dispatch.u_egress.lane_out_valid[FAULT_LANE] && dut.u_dispatch.u_egress.lane_out_ready[FAULT_LANE])
      egress_results++;
  end

  // The simulator keeps a released value on the link until the lane next drives it, which
  // showed as a second extra result. The link is therefore forced to the lane's own
  // outputs before it is released.
  task automatic restore_link();
    force dut.lane_out_valid[FAULT_LANE] = dut.u_lane1.out_valid;
    force dut.lane_out_data[128*FAULT_LANE +: 128] = dut.u_lane1.out_data;
    force dut.lane_out_error[FAULT_LANE] = dut.u_lane1.out_error;
    release dut.lane_out_valid[FAULT_LANE];
    release dut.lane_out_data[128*FAULT_LANE +: 128];
    release dut.lane_out_error[FAULT_LANE];
  endtask

  // Only the link to the egress is forced. The lane sees out_ready high, so its own state is
  // the same whether or not the result reaches the egress.
  task automatic suppress_result();
    while (egress_results < FAULT_RESULT)
      u_env.wait_cycles(1);
    do
      @(negedge clk);
    while (dut.u_lane1.out_valid !== 1'b1);
    if (dut.u_dispatch.u_egress.lane_out_ready[FAULT_LANE] !== 1'b1)
      u_env.report($sformatf("lane %0d out_ready low in the cycle of the suppressed result", FAULT_LANE));
    force dut.lane_out_valid[FAULT_LANE] = 1'b0;
    fault_cycle = u_env.cycle;
    @(negedge clk);
    restore_link();
  endtask

  task automatic add_result();
    extra_data = {$urandom, $urandom, $urandom, $urandom} | 128'd1;
    while (egress_results < FAULT_RESULT)
      u_env.wait_cycles(1);
    repeat (EXTRA_GAP)
      @(negedge clk);
    if (dut.u_lane1.out_valid !== 1'b0)
      u_env.report($sformatf("lane %0d has a result due in the cycle of the extra one", FAULT_LANE));
    force dut.lane_out_valid[FAULT_LANE] = 1'b1;
    force dut.lane_out_data[128*FAULT_LANE +: 128] = extra_data;
    force dut.lane_out_error[FAULT_LANE] = 1'b0;
    fault_cycle = u_env.cycle;
    @(negedge clk);
    restore_link();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // A core reset clears the fault. Keys are refused for an enabled context, so the
  // context is disabled while they are loaded again.
  task automatic clean_after_reset(input int earlier_units);
    output_unit unit;

    u_env.reset_core(200.0);
    u_env.wait_cycles(4);
    u_env.seed_words(20);
    u_env.wait_seeded();
    u_env.set_enable(16'h0000);
    u_env.prepare_context(3);
    u_env.wait_keys(16'h0008, 16'h0008);
    u_env.set_enable(16'h0008);
    u_env.send_unit(4'd3, 1'b0);
    u_env.wait_idle();

    if (u_env.done_units.size() != earlier_units + 1) begin
      u_env.report("no unit came out after the core reset");
    end else begin
      unit = u_env.done_units[earlier_units];
      if (unit.refused_seen || unit.dropped_blocks.size() != 0)
        u_env.report("the unit after the core reset was not processed cleanly");
    end
  endtask

  task automatic lane_mismatch();
    output_unit first;
    output_unit second;

    u_env.alarm_allowed = 1'b1;
    u_env.send_unit(4'd3, 1'b0);
    u_env.send_unit(4'd3, 1'b1);
    while (lane_blocks < 30)
      u_env.wait_cycles(1);
    upset();
    u_env.wait_idle();

    if (u_env.done_units.size() != 2) begin
      u_env.report($sformatf("%0d units came out, expected 2", u_env.done_units.size()));
    end else begin
      first = u_env.done_units[0];
      second = u_env.done_units[1];
      if (!first.refused_seen)
        u_env.report("unit with the upset left with its error bit clear");
      if (first.dropped_blocks.size() != 1)
        u_env.report($sformatf("%0d blocks dropped, expected 1", first.dropped_blocks.size()));
      foreach (first.dropped_blocks[i]) begin
        u_env.note($sformatf("block %0d of the first unit left as zero", first.dropped_blocks[i]));
        if (first.dropped_blocks[i] % 4 != FAULT_LANE)
          u_env.report($sformatf("dropped block %0d did not pass through lane %0d", first.dropped_blocks[i],
                                 FAULT_LANE));
      end
      if (second.refused_seen || second.dropped_blocks.size() != 0)
        u_env.report("the unit after the upset was not processed cleanly");
    end
    if (lane_errors != 1)
      u_env.report($sformatf("lane %0d flagged %0d results, expected 1", FAULT_LANE, lane_errors));
    if (u_env.alarm_pulses != expect_count)
      u_env.report($sformatf("%0d alarm pulses, expected %0d", u_env.alarm_pulses, expect_count));

    // The count is read over the ring; the model compares every register.
    u_env.alarm_count[FAULT_LANE] = expect_count;
  endtask

  // The environment checks every beat, so a nonzero wrong block is reported whatever
  // the error bit. With the default block the counter moves in unit 1 while unit 0
  // is still leaving.
  task automatic egress_order();
    output_unit unit;
    int         fault_unit;

    u_env.alarm_allowed = 1'b1;
    for (int i = 0; i < 4; i++)
      u_env.send_unit(4'd3, 1'(i));
    while (egress_blocks < order_block)
      u_env.wait_cycles(1);
    move_drain_block();
    u_env.wait_idle();

    fault_unit = order_block / 256;
    if (u_env.done_units.size() != 4) begin
      u_env.report($sformatf("%0d units came out, expected 4", u_env.done_units.size()));
    end else begin
      for (int i = 0; i < 4; i++) begin
        unit = u_env.done_units[i];
        u_env.note($sformatf("unit %0d error %0d, %0d zero blocks, beats from cycle %0d to %0d", i,
                             unit.refused_seen, unit.dropped_blocks.size(), unit.first_cycle, unit.last_cycle));
        if (i < fault_unit && (unit.refused_seen || unit.dropped_blocks.size() != 0))
          u_env.report($sformatf("unit %0d ahead of the fault was not processed cleanly", i));
        if (i >= fault_unit && !unit.refused_seen)
          u_env.report($sformatf("unit %0d left with its error bit clear after the fault", i));
        if (i > fault_unit && unit.dropped_blocks.size() != 256)
          u_env.report($sformatf("unit %0d has %0d zero blocks, expected 256", i, unit.dropped_blocks.size()));
      end
    end
    if (u_env.alarm_pulses != 0)
      u_env.report($sformatf("%0d alarm pulses, expected none", u_env.alarm_pulses));

    clean_after_reset(4);
  endtask

  task automatic lane_result_fault(input bit extra);
    output_unit unit;
    int         expected_results;
    int         fault_block;
    int         taken;

    u_env.alarm_allowed = 1'b1;
    for (int i = 0; i < 4; i++)
      u_env.send_unit(4'd3, 1'(i));
    fault_block = 4 * (FAULT_RESULT % 64) + FAULT_LANE;
    if (extra) begin
      add_result();
      u_env.note($sformatf("extra result on lane %0d at cycle %0d, between blocks %0d and %0d of unit %0d",
                           FAULT_LANE, fault_cycle, fault_block - 4, fault_block, FAULT_RESULT / 64));
    end else begin
      suppress_result();
      u_env.note($sformatf("lane %0d result suppressed at cycle %0d, block %0d of unit %0d", FAULT_LANE,
                           fault_cycle, fault_block, FAULT_RESULT / 64));
    end
    u_env.wait_idle();

    // After the fault the drain stops waiting, so units can leave while the lanes still
    // hold blocks. The results are counted once lane 1 has been idle for longer than
    // its latency.
    taken = -1;
    while (taken != lane_blocks) begin
      taken = lane_blocks;
      u_env.wait_cycles(SETTLE);
    end
    expected_results = extra ? lane_blocks + 1 : lane_blocks - 1;
    u_env.note($sformatf("lane %0d took %0d blocks, the egress saw %0d results", FAULT_LANE, lane_blocks,
                         egress_results));
    if (egress_results != expected_results)
      u_env.report($sformatf("the egress saw %0d results of lane %0d, expected %0d", egress_results, FAULT_LANE,
                             expected_results));

    // Units that started leaving before the fault are exact, all later ones are zero.
    if (u_env.done_units.size() != 4) begin
      u_env.report($sformatf("%0d units came out, expected 4", u_env.done_units.size()));
    end else begin
      for (int i = 0; i < 4; i++) begin
        unit = u_env.done_units[i];
        u_env.note($sformatf("unit %0d error %0d, %0d zero blocks, beats from cycle %0d to %0d", i,
                             unit.refused_seen, unit.dropped_blocks.size(), unit.first_cycle, unit.last_cycle));
        if (unit.first_cycle < fault_cycle) begin
          if (i >= FAULT_RESULT / 64)
            u_env.report($sformatf("unit %0d started leaving before its own fault", i));
          if (unit.refused_seen || unit.dropped_blocks.size() != 0)
            u_env.report($sformatf("unit %0d ahead of the fault was not processed cleanly", i));
        end else if (unit.first_cycle < fault_cycle + longint'(SETTLE)) begin
          u_env.report($sformatf("unit %0d started leaving %0d cycles after the fault, too close to judge", i,
                                 unit.first_cycle - fault_cycle));
        end else begin
          if (i < FAULT_RESULT / 64)
            u_env.report($sformatf("unit %0d started leaving after the fault", i));
          if (!unit.refused_seen)
            u_env.report($sformatf("unit %0d left with its error bit clear after the fault", i));
          if (unit.dropped_blocks.size() != 256)
            u_env.report($sformatf("unit %0d has %0d zero blocks, expected 256", i, unit.dropped_blocks.size()));
        end
      end
    end
    if (u_env.alarm_pulses != 0)
      u_env.report($sformatf("%0d alarm pulses, expected none", u_env.alarm_pulses));

    // The counts are read before the core reset clears them.
    u_env.wait_ns(1500);
    u_env.check_registers();

    clean_after_reset(4);
  endtask

  initial begin
    string fault_case = "mismatch";

    #1;
    void'($value$plusargs("expect_count=%d", expect_count));
    void'($value$plusargs("case=%s", fault_case));
    void'($value$plusargs("order_block=%d", order_block));
    void'($value$plusargs("order_offset=%d", order_offset));
    u_env.watchdog_ns = 400000.0;
    u_env.start_up();
    u_env.prepare_context(3);
    u_env.wait_keys(16'h0008, 16'h0008);
    u_env.set_enable(16'h0008);

    if (fault_case == "mismatch")
      lane_mismatch();
    else if (fault_case == "order")
      egress_order();
    else if (fault_case == "drop")
      lane_result_fault(1'b0);
    else if (fault_case == "extra")
      lane_result_fault(1'b1);
    else
      u_env.report($sformatf("unknown case %s", fault_case));

    u_env.wait_ns(1500);
    u_env.check_registers();
    u_env.finish();
  end

endmodule
