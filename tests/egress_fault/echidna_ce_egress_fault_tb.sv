// ----------------------------------------------------------------------------
// echidna_ce_egress_fault_tb.sv
// Forced egress faults under the release 1.2 rules
// ----------------------------------------------------------------------------

module echidna_ce_egress_fault_tb;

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

  localparam int         CTX         = 3;
  localparam int         FAULT_LANE  = 3;
  localparam int         LATENCY     = 164;
  localparam logic [7:0] STATUS      = 8'h03;

  // The extra result of the last block comes this many cycles after lane 3's
  // register has been drained of block 251, and the K1 load that moves lane 3
  // starts this many cycles after the first block entered a lane.
  int extra_delay = 1;
  int load_delay  = 50;

  // The fault of the key case comes this many cycles after the first block of
  // the unit entered a lane, so that the failed unit can leave before the
  // lanes have returned its last blocks.
  int key_fault_delay = 40;

  // Lane 3 results 0 to 63 belong to unit 0, so the extra result that follows
  // result 95 falls between blocks 127 and 131 of unit 1.
  int alarm_result = 96;
  int extra_gap    = 16;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Each lane holds a block from its handshake until its result leaves the
  // lane, exactly 164 cycles later.
  longint take_cycle [4][$];
  int     take_ctx [4][$];
  int     lane_taken [4];
  int     egress_results [4];
  longint egress_result_cycle [4][$];
  longint first_take = -1;
  longint last_take = -1;
  longint last_result = -1;
  bit     trace_takes = 1'b0;

  initial
    for (int i = 0; i < 4; i++) begin
      lane_taken[i] = 0;
      egress_results[i] = 0;
    end

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (dut.lane_out_valid[i] === 1'b1 && dut.lane_out_ready[i] === 1'b1) begin
        egress_results[i]++;
        egress_result_cycle[i].push_back(u_env.cycle);
      end
      if (!rst_n) begin
        take_cycle[i].delete();
        take_ctx[i].delete();
      end else begin
        if (dut.lane_in_valid[i] === 1'b1 && dut.lane_in_ready[i] === 1'b1) begin
          take_cycle[i].push_back(u_env.cycle);
          take_ctx[i].push_back(int'(dut.lane_in_ctx[4*i +: 4]));
          lane_taken[i]++;
          if (trace_takes)
            $display("TAKE lane %0d block %0d cycle %0d", i, 4 * (lane_taken[i] - 1) + i, u_env.cycle);
          if (first_take < 0)
            first_take = u_env.cycle;
          last_take = u_env.cycle;
        end
        if (lane_out_seen(i)) begin
          last_result = u_env.cycle;
          if (take_cycle[i].size() == 0) begin
            u_env.report($sformatf("lane %0d result with no block taken", i));
          end else begin
            if (u_env.cycle - take_cycle[i][0] != LATENCY)
              u_env.report($sformatf("lane %0d result %0d cycles after its block", i,
                                     u_env.cycle - take_cycle[i][0]));
            void'(take_cycle[i].pop_front());
            void'(take_ctx[i].pop_front());
          end
        end
      end
    end
  end

  function automatic bit lane_out_seen(input int i);
    case (i)
      0:       return dut.u_lane0.out_valid === 1'b1 && dut.u_lane0.out_ready === 1'b1;
      1:       return dut.u_lane1.out_valid === 1'b1 && dut.u_lane1.out_ready === 1'b1;
      2:       return dut.u_lane2.out_valid === 1'b1 && dut.u_lane2.out_ready === 1'b1;
      default: return dut.u_lane3.out_valid === 1'b1 && dut.u_lane3.out_ready === 1'b1;
    endcase
  endfunction

  // A block counts from the cycle it waits in its lane's link register.
  function automatic string context_held(input int ctx);
    for (int i = 0; i < 4; i++) begin
      if (dut.lane_in_valid[i] === 1'b1 && int'(dut.lane_in_ctx[4*i +: 4]) == ctx)
        return $sformatf("the link of lane %0d holds a block of context %0d", i, ctx);
      foreach (take_ctx[i][k])
        if (take_ctx[i][k] == ctx)
          return $sformatf("lane %0d holds %0d blocks, the oldest taken at cycle %0d", i, take_ctx[i].size(),
                           take_cycle[i][0]);
    end
    return "";
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  longint      alarm_cycles [$];
  logic [63:0] beats [$];
  longint      key_cycles [$];
  string       key_hazards [$];
  longint      hold_from = -1;
  int          key_ready_seen = 0;
  int          key_offered = 0;

  always @(posedge clk) begin
    string held;

    if (rst_n && alarm === 1'b1)
      alarm_cycles.push_back(u_env.cycle);
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready)
      beats.push_back(m_axis_tdata);
    if (rst_n && key_valid && key_ready === 1'b1) begin
      key_cycles.push_back(u_env.cycle);
      held = context_held(int'(key_ctx));
      if (held != "")
        key_hazards.push_back($sformatf("for context %0d at cycle %0d, when %s", key_ctx, u_env.cycle, held));
    end
    if (!rst_n)
      hold_from = -1;
    else if (hold_from >= 0 && u_env.cycle >= hold_from) begin
      if (key_valid)
        key_offered++;
      if (key_ready === 1'b1) begin
        if (key_ready_seen == 0)
          u_env.report($sformatf("key_ready high at cycle %0d, %0d cycles after the egress fault", u_env.cycle,
                                 u_env.cycle - hold_from + 2));
        key_ready_seen++;
      end
    end
  end

  // ==========================================================================
  // Forced results
  // ==========================================================================

  longint       fault_cycle = -1;
  logic [127:0] extra_data;

  // The simulator keeps a released value on the link until the lane next drives
  // it, so the link is forced to the lane's own outputs before it is released.
  task automatic restore_link();
    force dut.lane_out_valid[FAULT_LANE] = dut.u_lane3.out_valid;
    force dut.lane_out_data[128*FAULT_LANE +: 128] = dut.u_lane3.out_data;
    force dut.lane_out_error[FAULT_LANE] = dut.u_lane3.out_error;
    release dut.lane_out_valid[FAULT_LANE];
    release dut.lane_out_data[128*FAULT_LANE +: 128];
    release dut.lane_out_error[FAULT_LANE];
  endtask

  // One result with random data on the link of lane 3 in the coming cycle,
  // which the lane itself leaves empty. The lane's own state does not change.
  task automatic add_result(output longint at);
    extra_data = {$urandom, $urandom, $urandom, $urandom} | 128'd1;
    if (dut.u_lane3.out_valid !== 1'b0)
      u_env.report($sformatf("lane %0d has a result in the cycle of the extra one", FAULT_LANE));
    force dut.lane_out_valid[FAULT_LANE] = 1'b1;
    force dut.lane_out_data[128*FAULT_LANE +: 128] = extra_data;
    force dut.lane_out_error[FAULT_LANE] = 1'b0;
    at = u_env.cycle;
    @(negedge clk);
    restore_link();
  endtask

  // Ends at a falling edge, where a force is seen at the next rising edge.
  task automatic wait_until_cycle(input longint target);
    while (clk !== 1'b0 || u_env.cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_egress_results(input int lane, input int count);
    while (egress_results[lane] < count)
      @(negedge clk);
  endtask

  task automatic wait_lanes_empty();
    int held = 1;
    while (held != 0) begin
      u_env.wait_cycles(1);
      held = 0;
      for (int i = 0; i < 4; i++)
        held += take_cycle[i].size();
    end
  endtask

  task automatic read_status(output logic [15:0] value);
    u_env.ring_read(STATUS, value);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A unit leaving with its error bit clear must carry every block exactly.
  function automatic void check_unit_exact(input int index);
    output_unit unit;
    int         wrong [$];

    if (u_env.done_units.size() <= index || beats.size() < 512 * (index + 1)) begin
      u_env.report($sformatf("unit %0d did not come out", index));
      return;
    end
    unit = u_env.done_units[index];
    if (unit.refused_seen)
      return;
    for (int b = 0; b < 256; b++)
      if (beats[512*index + 2*b] !== unit.data[2*b] || beats[512*index + 2*b + 1] !== unit.data[2*b + 1])
        wrong.push_back(b);
    foreach (wrong[k])
      u_env.report($sformatf("unit %0d left with its error bit clear and block %0d not computed for it", index,
                             wrong[k]));
  endfunction

  // Exactly one pulse, two cycles after the fault cycle
  function automatic void check_alarm(input longint at);
    if (alarm_cycles.size() != 1)
      u_env.report($sformatf("%0d alarm pulses, expected 1", alarm_cycles.size()));
    if (alarm_cycles.size() > 0 && alarm_cycles[0] != at + 2)
      u_env.report($sformatf("alarm at cycle %0d, %0d cycles after the fault, expected 2", alarm_cycles[0],
                             alarm_cycles[0] - at));
  endfunction

  task automatic bring_up_context();
    u_env.set_enable(16'h0000);
    u_env.prepare_context(CTX);
    u_env.wait_keys(16'h0001 << CTX, 16'h0001 << CTX);
    u_env.set_enable(16'h0001 << CTX);
  endtask

  task automatic core_reset();
    u_env.reset_core(200.0);
    u_env.wait_cycles(4);
    u_env.seed_words(20);
    u_env.wait_seeded();
  endtask

  // A unit sent after the core reset must leave exact.
  task automatic clean_unit();
    int earlier = u_env.done_units.size();

    u_env.send_unit(4'(CTX), 1'b0);
    u_env.wait_idle();
    if (u_env.done_units.size() != earlier + 1) begin
      u_env.report("no unit came out after the core reset");
    end else if (u_env.done_units[earlier].refused_seen || u_env.done_units[earlier].dropped_blocks.size() != 0) begin
      u_env.report("the unit after the core reset was not processed cleanly");
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Release 1.1 takes the extra result as block 255 when lane 3 is next in
  // the order record, so the unit can start leaving before the real result
  // shows the fault. With the lanes in their usual turns block 255 is taken
  // only 4 cycles after block 254, too close for that. A K1 load of context 4,
  // started 50 cycles after the unit's first block entered a lane, moves lane 3
  // to a later turn, and block 255 is then taken 46 cycles after block 254.
  task automatic extra_last();
    output_unit unit;
    longint     real_cycle;
    longint     start_cycle = -1;

    u_env.alarm_allowed = 1'b1;
    u_env.send_unit(4'(CTX), 1'b0);
    fork
      begin
        while (first_take < 0)
          @(negedge clk);
        wait_until_cycle(first_take + load_delay);
        u_env.load_key(4, 1'b0, u_env.random_key());
      end
    join_none

    // Blocks 251 and 254 have arrived and lane 3's register has been drained.
    while (egress_results[2] < 64 || egress_results[FAULT_LANE] < 63
           || dut.u_dispatch.u_egress.result_full[FAULT_LANE] !== 1'b0)
      @(negedge clk);
    wait_until_cycle(u_env.cycle + extra_delay);
    add_result(fault_cycle);

    fork
      begin
        while (dut.u_dispatch.u_egress.send_start !== 1'b1)
          @(posedge clk);
        start_cycle = u_env.cycle;
      end
    join_none
    wait_egress_results(FAULT_LANE, 65);
    real_cycle = egress_result_cycle[FAULT_LANE][64];
    u_env.wait_idle();
    u_env.note($sformatf("results of blocks 251 and 254 at cycles %0d and %0d, extra result at %0d",
                         egress_result_cycle[FAULT_LANE][62], egress_result_cycle[2][63], fault_cycle));
    u_env.note($sformatf("unit started leaving at cycle %0d, block 255 result at %0d", start_cycle, real_cycle));

    // Without this order the case tests nothing.
    if (start_cycle < 0 || start_cycle >= real_cycle)
      u_env.report("the unit did not start leaving before the real result of block 255 arrived");

    if (u_env.done_units.size() != 1) begin
      u_env.report($sformatf("%0d units came out, expected 1", u_env.done_units.size()));
    end else begin
      unit = u_env.done_units[0];
      u_env.note($sformatf("unit 0 error %0d, %0d zero blocks, beats from cycle %0d to %0d", unit.refused_seen,
                           unit.dropped_blocks.size(), unit.first_cycle, unit.last_cycle));
      check_unit_exact(0);
    end
    wait_lanes_empty();
    u_env.wait_cycles(200);
    check_alarm(fault_cycle);
  endtask

  // The fault comes while the lanes hold the first blocks of the unit. A load
  // for the unit's context is offered from then on and must wait for a core
  // reset.
  task automatic key_after_fault();
    bit     load_done = 1'b0;
    bit     done_before;
    longint reset_cycle;
    longint seeded_cycle;

    u_env.alarm_allowed = 1'b1;
    u_env.send_unit(4'(CTX), 1'b0);
    while (first_take < 0)
      u_env.wait_cycles(1);
    wait_until_cycle(first_take + key_fault_delay);
    add_result(fault_cycle);
    hold_from = fault_cycle + 2;
    u_env.note($sformatf("extra result on lane %0d at cycle %0d, %0d blocks in the lanes", FAULT_LANE, fault_cycle,
                         take_cycle[0].size() + take_cycle[1].size() + take_cycle[2].size() + take_cycle[3].size()));

    u_env.set_enable(16'h0000);
    fork
      begin
        u_env.load_key(CTX, 1'b0, u_env.random_key());
        load_done = 1'b1;
      end
    join_none

    u_env.wait_idle();
    wait_lanes_empty();
    u_env.note($sformatf("unit left at cycle %0d, last block taken at %0d, last lane result at %0d",
                         u_env.done_units[0].last_cycle, last_take, last_result));
    u_env.wait_cycles(2000);
    if (key_offered == 0)
      u_env.report("no key word was on offer after the fault");

    while (key_cycles.size() > 0 && key_cycles[0] <= fault_cycle)
      void'(key_cycles.pop_front());
    if (key_cycles.size() != 0)
      u_env.note($sformatf("%0d key words taken after the fault and before the core reset, the first at cycle %0d",
                           key_cycles.size(), key_cycles[0]));
    if (key_hazards.size() != 0)
      u_env.report($sformatf("%0d key words accepted while the lanes held blocks of their context, the first %s",
                             key_hazards.size(), key_hazards[0]));
    check_alarm(fault_cycle);

    // The load on offer goes on across the reset.
    done_before = load_done;
    reset_cycle = u_env.cycle;
    core_reset();
    seeded_cycle = u_env.cycle;
    if (done_before) begin
      u_env.prepare_context(CTX);
    end else begin
      while (!load_done && u_env.cycle < seeded_cycle + 500)
        u_env.wait_cycles(1);
      if (!load_done) begin
        u_env.report("the load on offer was not taken after the core reset");
        return;
      end
      u_env.note($sformatf("load on offer taken from cycle %0d, after the core reset at cycle %0d",
                           u_env.key_first_cycle, reset_cycle));
      u_env.load_key(CTX, 1'b1, u_env.random_key());
    end
    u_env.wait_keys(16'h0001 << CTX, 16'h0001 << CTX);
    u_env.set_enable(16'h0001 << CTX);
    clean_unit();
  endtask

  task automatic fault_alarm();
    logic [15:0] value;
    longint      second_cycle;
    int          pulses;

    u_env.alarm_allowed = 1'b1;
    read_status(value);
    if (value[3] !== 1'b0)
      u_env.report($sformatf("STATUS %h shows an egress fault before any", value));

    for (int i = 0; i < 2; i++)
      u_env.send_unit(4'(CTX), 1'(i));
    wait_egress_results(FAULT_LANE, alarm_result);
    wait_until_cycle(egress_result_cycle[FAULT_LANE][alarm_result - 1] + extra_gap);
    add_result(fault_cycle);
    u_env.note($sformatf("extra result on lane %0d at cycle %0d", FAULT_LANE, fault_cycle));

    u_env.wait_ns(1500.0);
    read_status(value);
    if (value[3] !== 1'b1)
      u_env.report($sformatf("STATUS %h does not show the egress fault 1.5 us after it", value));

    // A second fault before the reset must not pulse again.
    u_env.wait_idle();
    wait_lanes_empty();
    @(negedge clk);
    add_result(second_cycle);
    u_env.note($sformatf("second extra result on lane %0d at cycle %0d", FAULT_LANE, second_cycle));
    u_env.wait_ns(1500.0);
    check_alarm(fault_cycle);
    foreach (alarm_cycles[k])
      u_env.note($sformatf("alarm at cycle %0d", alarm_cycles[k]));
    read_status(value);
    if (value[3] !== 1'b1)
      u_env.report($sformatf("STATUS %h does not show the egress fault", value));
    u_env.check_registers();

    pulses = alarm_cycles.size();
    core_reset();
    read_status(value);
    if (value[2] !== 1'b1 || value[3] !== 1'b0)
      u_env.report($sformatf("STATUS %h after the core reset, expected reporting with no egress fault", value));
    u_env.wait_ns(2500.0);
    read_status(value);
    if (value[3] !== 1'b0)
      u_env.report($sformatf("STATUS %h shows an egress fault after the core reset", value));

    bring_up_context();
    clean_unit();
    if (alarm_cycles.size() != pulses)
      u_env.report($sformatf("%0d alarm pulses after the core reset", alarm_cycles.size() - pulses));
  endtask

  initial begin
    string fault_case = "extra_last";

    #1;
    void'($value$plusargs("case=%s", fault_case));
    void'($value$plusargs("extra_delay=%d", extra_delay));
    void'($value$plusargs("load_delay=%d", load_delay));
    trace_takes = $test$plusargs("trace_takes");
    void'($value$plusargs("key_fault_delay=%d", key_fault_delay));
    u_env.watchdog_ns = 300000.0;
    u_env.start_up();
    bring_up_context();

    if (fault_case == "extra_last")
      extra_last();
    else if (fault_case == "key_after_fault")
      key_after_fault();
    else if (fault_case == "fault_alarm")
      fault_alarm();
    else
      u_env.report($sformatf("unknown case %s", fault_case));

    u_env.wait_ns(1500);
    u_env.check_registers();
    u_env.finish();
  end

endmodule
