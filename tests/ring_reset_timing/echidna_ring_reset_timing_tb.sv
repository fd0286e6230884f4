// ----------------------------------------------------------------------------
// echidna_ring_reset_timing_tb.sv
// Reset edges, clear discards and ring crossing delays
// ----------------------------------------------------------------------------

module echidna_ring_reset_timing_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [5:0] NODE_ID          = 6'h15;
  localparam logic [7:0] ADDR_CTX_ENABLE  = 8'h00;
  localparam logic [7:0] ADDR_ALARM_COUNT = 8'h04;

  // Clock edges fall on even picoseconds and the reset pins change on odd
  // ones, so that no pin edge ever meets a clock edge.
  localparam int CLK_HALF_PS    = 5000;
  localparam int CLK_JITTER_PS  = 50;
  localparam int RING_HALF_PS   = 25000;
  localparam int RING_JITTER_PS = 250;
  localparam int HISTORY        = 2048;

  real enable_derived   = 550.0;
  real snapshot_derived = 830.0;
  real allowance        = 1.1;
  real interface_limit  = 1000.0;

  int seed         = 1;
  int edge_trials  = 100;
  int clear_trials = 240;
  int delay_trials = 300;
  int lost_trials  = 200;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [5:0]  m_axis_tuser;
  logic        key_ready;
  logic        seed_ready;
  logic        alarm;
  logic [28:0] scan_out;

  echidna_ce u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (64'h0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (5'h0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .key_valid      (1'b0),
    .key_ready      (key_ready),
    .key_data       (32'h0),
    .key_ctx        (4'h0),
    .key_tweak      (1'b0),
    .key_last       (1'b0),
    .seed_valid     (1'b0),
    .seed_ready     (seed_ready),
    .seed_data      (32'h0),
    .alarm          (alarm),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (29'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Time and errors
  // ==========================================================================

  localparam int RULE_EDGES    = 0;
  localparam int RULE_CLEARS   = 1;
  localparam int RULE_DELAYS   = 2;
  localparam int RULE_RECOVERY = 3;
  localparam int RULE_BENCH    = 4;

  string rule_names [5] = '{"R38 edge counts", "R36 count clears", "R39 delays", "release recovery", "bench"};
  int    rule_errors [5] = '{0, 0, 0, 0, 0};
  int    errors   = 0;
  int    progress = 0;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic void error(input int rule, input string text);
    errors++;
    rule_errors[rule]++;
    if (rule_errors[rule] <= 10)
      $display("ERROR [%0.3f ns] %s", ns(now_ps()), text);
  endfunction

  function automatic real ns(input longint ps);
    return real'(ps) / 1000.0;
  endfunction

  // Wait about delay_ps and end on an odd picosecond
  task automatic wait_odd(input longint delay_ps);
    longint target;
    target = now_ps() + delay_ps;
    if (target % 2 == 0)
      target++;
    #(target - now_ps());
  endtask

  function automatic longint random_ps(input longint low, input longint high);
    return low + longint'($urandom_range(32'(high - low)));
  endfunction

  // ==========================================================================
  // Clocks and edge records
  // ==========================================================================

  // Pre-edge values, taken by the clock generators just before each rising
  // edge, are what a register clocked at that edge samples.
  typedef struct {
    longint      at;
    logic        running;
    logic [15:0] enable;
    logic        request;
    logic        seen;
    logic [4:0]  cleared;
    logic [4:0]  events;
  } core_edge_t;

  typedef struct {
    longint      at;
    logic        running;
    logic        core_running;
    logic        request;
    logic        seen;
    logic [4:0]  pending;
  } ring_edge_t;

  core_edge_t core_edges [$];
  ring_edge_t ring_edges [$];
  longint     clk_edge  = -1;
  longint     ring_edge = -1;

  typedef struct {
    longint     at;
    logic [4:0] mask;
  } clear_t;

  clear_t      clears [$];
  logic [15:0] model [5];
  int          since_release [5];
  int          model_checks = 0;

  function automatic logic [15:0] count_of(input int index);
    case (index)
      0:       return u_dut.u_ring.count[0];
      1:       return u_dut.u_ring.count[1];
      2:       return u_dut.u_ring.count[2];
      3:       return u_dut.u_ring.count[3];
      default: return u_dut.u_ring.count[4];
    endcase
  endfunction

  function automatic logic [15:0] snapshot_count(input int index);
    logic [114:0] snapshot;
    snapshot = 115'(u_dut.u_ring.snapshot);
    return snapshot[2 + 16 * index +: 16];
  endfunction

  // Counts against a model that applies each clear the slice strobes, with
  // the clear ahead of an event in the same cycle
  function automatic void sample_core_edge();
    core_edge_t sample;
    logic       event_bit;
    logic       clear_bit;
    sample.at      = now_ps();
    sample.running = u_dut.core_rst_n;
    sample.enable  = u_dut.ctx_enable;
    sample.request = u_dut.u_ring.u_status_crossing.request;
    sample.seen    = u_dut.u_ring.u_status_crossing.acknowledge_seen;
    sample.cleared = u_dut.u_ring.count_clear & {5{u_dut.core_rst_n}};
    sample.events  = u_dut.u_ring.count_event & {5{u_dut.core_rst_n}};
    core_edges.push_back(sample);
    if (core_edges.size() > HISTORY)
      void'(core_edges.pop_front());
    if (sample.cleared != '0)
      clears.push_back('{sample.at, sample.cleared});
    if (clears.size() > HISTORY)
      void'(clears.pop_front());
    for (int i = 0; i < 5; i++) begin
      if (sample.running) begin
        model_checks++;
        if (count_of(i) != model[i])
          error(RULE_BENCH, $sformatf("count %0d reads %0d, model %0d", i, count_of(i), model[i]));
      end
      event_bit = sample.events[i];
      clear_bit = sample.cleared[i];
      if (!sample.running) begin
        model[i]         = '0;
        since_release[i] = 0;
      end else begin
        if (clear_bit)
          model[i] = '0;
        if (event_bit && model[i] != 16'hffff)
          model[i] = model[i] + 16'd1;
        if (event_bit)
          since_release[i]++;
      end
    end
  endfunction

  function automatic void sample_ring_edge();
    ring_edge_t sample;
    sample.at           = now_ps();
    sample.running      = u_dut.ring_side_rst_n;
    sample.core_running = u_dut.core_rst_ring_n;
    sample.request      = u_dut.u_ring.u_enable_crossing.request;
    sample.seen         = u_dut.u_ring.u_enable_crossing.acknowledge_seen;
    sample.pending      = u_dut.u_ring.pending_clear;
    ring_edges.push_back(sample);
    if (ring_edges.size() > HISTORY)
      void'(ring_edges.pop_front());
  endfunction

  // Rising edges of one clock after a pin edge at pin_at, up to last_at
  function automatic int edges_between(input bit core, input longint pin_at, input longint last_at);
    int found = 0;
    if (core) begin
      foreach (core_edges[n])
        if (core_edges[n].at > pin_at && core_edges[n].at <= last_at)
          found++;
    end else begin
      foreach (ring_edges[n])
        if (ring_edges[n].at > pin_at && ring_edges[n].at <= last_at)
          found++;
    end
    return found;
  endfunction

  function automatic bit is_edge(input bit core, input longint at);
    if (core) begin
      foreach (core_edges[n])
        if (core_edges[n].at == at)
          return 1'b1;
    end else begin
      foreach (ring_edges[n])
        if (ring_edges[n].at == at)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Time of the k-th rising edge after at (k from 1), or -1
  function automatic longint edge_after(input bit core, input longint at, input int k);
    int found = 0;
    if (core) begin
      foreach (core_edges[n])
        if (core_edges[n].at > at) begin
          found++;
          if (found == k)
            return core_edges[n].at;
        end
    end else begin
      foreach (ring_edges[n])
        if (ring_edges[n].at > at) begin
          found++;
          if (found == k)
            return ring_edges[n].at;
        end
    end
    return -1;
  endfunction

  // Position of a pin edge within the other clock's period, in tenths
  function automatic int phase_bin(input bit core, input longint at);
    longint previous_edge;
    longint next_edge;
    previous_edge = -1;
    next_edge = -1;
    if (core) begin
      foreach (core_edges[n]) begin
        if (core_edges[n].at < at)
          previous_edge = core_edges[n].at;
        else if (next_edge < 0)
          next_edge = core_edges[n].at;
      end
    end else begin
      foreach (ring_edges[n]) begin
        if (ring_edges[n].at < at)
          previous_edge = ring_edges[n].at;
        else if (next_edge < 0)
          next_edge = ring_edges[n].at;
      end
    end
    if (previous_edge < 0 || next_edge <= previous_edge)
      return 0;
    return int'((10 * (at - previous_edge)) / (next_edge - previous_edge));
  endfunction

  task automatic run_clk();
    int half;
    #(2 * longint'($urandom_range(CLK_HALF_PS)));
    forever begin
      half = CLK_HALF_PS + 2 * int'($urandom_range(CLK_JITTER_PS)) - CLK_JITTER_PS;
      #(half);
      sample_core_edge();
      clk_edge = now_ps();
      clk = 1'b1;
      half = CLK_HALF_PS + 2 * int'($urandom_range(CLK_JITTER_PS)) - CLK_JITTER_PS;
      #(half);
      clk = 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    int half;
    #(2 * longint'($urandom_range(RING_HALF_PS)));
    forever begin
      half = RING_HALF_PS + 2 * int'($urandom_range(RING_JITTER_PS)) - RING_JITTER_PS;
      #(half);
      sample_ring_edge();
      ring_edge = now_ps();
      ring_clk = 1'b1;
      half = RING_HALF_PS + 2 * int'($urandom_range(RING_JITTER_PS)) - RING_JITTER_PS;
      #(half);
      ring_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Change logs and the edge rule
  // ==========================================================================

  typedef struct {
    longint       at;
    logic [127:0] value;
  } change_t;

  change_t enable_log [$];
  change_t status_request_log [$];
  change_t snapshot_log [$];
  change_t enable_request_log [$];
  int      between_edges = 0;

  `define LOG_CHANGE(LOG, VALUE) \
    begin \
      LOG.push_back('{now_ps(), 128'(VALUE)}); \
      if (LOG.size() > HISTORY) \
        void'(LOG.pop_front()); \
    end

  string clock_name [2] = '{"ring_clk", "clk"};

  // A register may change between its own clock's edges only when its own
  // domain's reset asserts.
  function automatic void at_edge(input string name, input bit core);
    longint last;
    logic   own_running;
    last        = core ? clk_edge : ring_edge;
    own_running = core ? u_dut.core_rst_n : u_dut.ring_side_rst_n;
    if (own_running && now_ps() != last) begin
      between_edges++;
      error(RULE_EDGES, $sformatf("%s changed between %s edges, %0.3f ns after the last", name, clock_name[core],
                      ns(now_ps() - last)));
    end
  endfunction

  always @(u_dut.ctx_enable) begin
    `LOG_CHANGE(enable_log, u_dut.ctx_enable)
    at_edge("core copy of the enables", 1'b1);
  end

  always @(u_dut.u_ring.u_status_crossing.request) begin
    `LOG_CHANGE(status_request_log, u_dut.u_ring.u_status_crossing.request)
    at_edge("core's status request", 1'b1);
  end

  always @(u_dut.u_ring.u_status_crossing.held_data)
    at_edge("core's status held data", 1'b1);

  always @(u_dut.u_ring.count[0] or u_dut.u_ring.count[1] or u_dut.u_ring.count[2] or u_dut.u_ring.count[3] or
           u_dut.u_ring.count[4])
    at_edge("core counts", 1'b1);

  always @(u_dut.u_ring.u_enable_crossing.acknowledge or u_dut.u_ring.u_enable_crossing.request_seen)
    at_edge("core side of the enable crossing", 1'b1);

  always @(u_dut.u_ring.snapshot or u_dut.u_ring.reporting) begin
    `LOG_CHANGE(snapshot_log, {u_dut.u_ring.reporting, u_dut.u_ring.snapshot})
    at_edge("snapshot", 1'b0);
  end

  always @(u_dut.u_ring.u_enable_crossing.request) begin
    `LOG_CHANGE(enable_request_log, u_dut.u_ring.u_enable_crossing.request)
    at_edge("ring's enable request", 1'b0);
  end

  always @(u_dut.u_ring.u_enable_crossing.held_data or u_dut.u_ring.pending_clear or u_dut.u_ring.ctx_enable_ring)
    at_edge("ring registers", 1'b0);

  always @(u_dut.u_ring.u_status_crossing.acknowledge or u_dut.u_ring.u_status_crossing.request_seen)
    at_edge("ring side of the status crossing", 1'b0);

  // ==========================================================================
  // Core stimulus
  // ==========================================================================

  logic [4:0] alarm_mask     = '0;
  int         alarm_permille = 0;

  // Alarm and refusal pulses of one cycle, changed mid-cycle
  always @(negedge clk) begin
    logic [4:0] drive;
    for (int i = 0; i < 5; i++)
      drive[i] = alarm_mask[i] && (int'($urandom_range(999)) < alarm_permille);
    u_dut.u_lane0.alarm_drive         = drive[0];
    u_dut.u_lane1.alarm_drive         = drive[1];
    u_dut.u_lane2.alarm_drive         = drive[2];
    u_dut.u_lane3.alarm_drive         = drive[3];
    u_dut.u_dispatch.refused_drive    = drive[4];
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Returns at the ring_clk edge that takes the data flit
  int write_serial = 0;

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data, output longint taken);
    int serial;
    write_serial++;
    serial = write_serial;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b1, 1'b0, NODE_ID, addr};
    @(negedge ring_clk);
    ring_in_data = data;
    @(posedge ring_clk);
    taken = now_ps();
    fork
      begin
        @(negedge ring_clk);
        if (write_serial == serial) begin
          ring_in_valid = 1'b0;
          ring_in_data  = 16'($urandom);
        end
      end
    join_none
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic set_enable(input logic [15:0] value);
    longint taken;
    ring_write(ADDR_CTX_ENABLE, value, taken);
    wait (u_dut.ctx_enable == value);
  endtask

  // ==========================================================================
  // Edge counts after a reset of the other domain (R38)
  // ==========================================================================

  int enable_edges [7];
  int status_request_edges [7];
  int snapshot_edges [7];
  int enable_request_edges [7];
  int ring_phases [10];
  int core_phases [10];
  int header_seen = 0;
  int header_seen_fourth = 0;
  int header_trials = 0;
  real ring_recovery = 0.0;
  real core_recovery = 0.0;

  // Buckets: 0 none, 1-4 that edge, 5 a later edge, 6 between edges
  function automatic int bucket(input bit core, input longint pin_at, input longint change_at);
    int k;
    if (!is_edge(core, change_at))
      return 6;
    k = edges_between(core, pin_at, change_at);
    return (k > 4) ? 5 : k;
  endfunction

  function automatic string bucket_name(input int found);
    case (found)
      0:       return "no edge";
      5:       return "a later edge";
      6:       return "a time between edges";
      default: return $sformatf("edge %0d", found);
    endcase
  endfunction

  function automatic string tenths(input int phase_counts [10]);
    string text;
    text = $sformatf("%0d", phase_counts[0]);
    for (int n = 1; n < 10; n++)
      text = {text, $sformatf(" %0d", phase_counts[n])};
    return text;
  endfunction

  function automatic string histogram(input int counts [7]);
    return $sformatf("1:%0d 2:%0d 3:%0d 4:%0d later:%0d between:%0d none:%0d", counts[1], counts[2], counts[3],
                     counts[4], counts[5], counts[6], counts[0]);
  endfunction

  function automatic logic [127:0] value_at(ref change_t log [$], input longint at);
    logic [127:0] value;
    value = 'x;
    foreach (log[n])
      if (log[n].at <= at)
        value = log[n].value;
    return value;
  endfunction

  // First clear of a request after the fall that the acknowledge did not
  // cause, and the request must stay low from the fourth edge to the rise
  function automatic void request_rule(input string name, input bit core, ref change_t log [$], input longint fall,
                                       input longint rise, ref int counts [7]);
    int     found;
    longint fourth;
    found  = 0;
    fourth = edge_after(core, fall, 4);
    foreach (log[n]) begin
      if (log[n].at < fall || log[n].at > rise && log[n].at > fourth)
        continue;
      if (log[n].value[0] == 1'b1 && fourth >= 0 && log[n].at > fourth && log[n].at <= rise)
        error(RULE_EDGES, $sformatf("%s rose %0.1f ns after the fall while its target was in reset", name,
                                    ns(log[n].at - fall)));
      if (found == 0 && log[n].value[0] == 1'b0) begin
        bit natural;
        natural = 1'b0;
        if (core) begin
          foreach (core_edges[m])
            if (core_edges[m].at == log[n].at && core_edges[m].seen && core_edges[m].request)
              natural = 1'b1;
        end else begin
          foreach (ring_edges[m])
            if (ring_edges[m].at == log[n].at && ring_edges[m].seen && ring_edges[m].request)
              natural = 1'b1;
        end
        if (!natural) begin
          found = bucket(core, fall, log[n].at);
          counts[found]++;
          if (found != 3 && found != 4)
            error(RULE_EDGES, $sformatf("%s cleared at %s after the fall", name, bucket_name(found)));
        end
      end
    end
    if (found == 0)
      counts[0]++;
    if (fourth >= 0) begin
      logic [127:0] held;
      held = value_at(log, fourth);
      if (held[0] !== 1'b0)
        error(RULE_EDGES, $sformatf("%s not low after the fourth edge after the fall", name));
    end
  endfunction

  task automatic ring_reset_trial();
    logic [15:0] value;
    logic [15:0] old;
    int          context_index;
    longint      fall;
    longint      rise;
    longint      change_at;
    int          found;

    value = 16'($urandom) | 16'h0001 << $urandom_range(15);
    set_enable(value);
    do
      context_index = $urandom_range(15);
    while (!value[context_index]);
    wait_odd(random_ps(0, 600000));

    old  = u_dut.ctx_enable;
    fall = now_ps();
    ring_rst_n = 1'b0;
    wait_odd(random_ps(100000, 300000));
    rise = now_ps();
    ring_rst_n = 1'b1;
    #(6 * CLK_HALF_PS);
    ring_phases[phase_bin(1'b1, fall)]++;

    // Core copy of the enables
    found     = 0;
    change_at = -1;
    foreach (enable_log[n])
      if (change_at < 0 && enable_log[n].at >= fall && enable_log[n].value[15:0] != old) begin
        change_at = enable_log[n].at;
        if (enable_log[n].value[15:0] != '0)
          error(RULE_EDGES, $sformatf("ring reset left the core enables at %04h", enable_log[n].value[15:0]));
      end
    if (change_at < 0) begin
      enable_edges[0]++;
      error(RULE_EDGES, "ring reset did not clear the core copy of the enables");
    end else begin
      found = bucket(1'b1, fall, change_at);
      enable_edges[found]++;
      if (found != 3 && found != 4)
        error(RULE_EDGES, $sformatf("core enables cleared at %s after the fall, %0.3f ns after it", bucket_name(found),
                                    ns(change_at - fall)));
    end

    // First header beat of an enabled context at each edge after the fall
    header_trials++;
    begin
      bit     seen_all;
      longint fourth;
      seen_all = 1'b1;
      for (int k = 1; k <= 3; k++) begin
        longint at;
        at = edge_after(1'b1, fall, k);
        foreach (core_edges[n])
          if (core_edges[n].at == at && !core_edges[n].enable[context_index]) begin
            seen_all = 1'b0;
            error(RULE_EDGES, $sformatf("header beat of context %0d at clk edge %0d after the fall sees it disabled",
                                        context_index, k));
          end
      end
      if (seen_all)
        header_seen++;
      fourth = edge_after(1'b1, fall, 4);
      foreach (core_edges[n])
        if (core_edges[n].at == fourth && core_edges[n].enable[context_index])
          header_seen_fourth++;
    end

    request_rule("core's status request", 1'b1, status_request_log, fall, rise, status_request_edges);

    // Flits are dropped for three ring_clk cycles from the rise
    begin
      longint released;
      ring_cycles(4);
      wait (u_dut.u_ring.reporting == 1'b1);
      released = now_ps() - rise;
      if (ns(released) > ring_recovery)
        ring_recovery = ns(released);
      if (ns(released) > interface_limit)
        error(RULE_RECOVERY, $sformatf("core reported %0.1f ns after the ring reset's rise", ns(released)));
    end
    progress++;
  endtask

  task automatic core_reset_trial();
    longint       fall;
    longint       rise;
    longint       change_at;
    logic [127:0] old;
    int           found;

    wait (u_dut.u_ring.reporting == 1'b1);
    wait_odd(random_ps(0, 600000));

    old  = {u_dut.u_ring.reporting, u_dut.u_ring.snapshot};
    fall = now_ps();
    rst_n = 1'b0;
    wait_odd(random_ps(100000, 300000));
    rise = now_ps();
    rst_n = 1'b1;
    #(12 * RING_HALF_PS);
    core_phases[phase_bin(1'b0, fall)]++;

    // Snapshot, with the reporting bit
    change_at = -1;
    foreach (snapshot_log[n])
      if (change_at < 0 && snapshot_log[n].at >= fall && snapshot_log[n].value != old) begin
        change_at = snapshot_log[n].at;
        if (snapshot_log[n].value != '0)
          error(RULE_EDGES, "core reset left a snapshot other than 0");
      end
    if (change_at < 0) begin
      snapshot_edges[0]++;
      error(RULE_EDGES, "core reset did not clear the snapshot");
    end else begin
      found = bucket(1'b0, fall, change_at);
      snapshot_edges[found]++;
      if (found != 3 && found != 4)
        error(RULE_EDGES, $sformatf("snapshot cleared at %s after the fall, %0.3f ns after it", bucket_name(found),
                                    ns(change_at - fall)));
    end

    request_rule("ring's enable request", 1'b0, enable_request_log, fall, rise, enable_request_edges);

    begin
      longint released;
      wait (u_dut.u_ring.reporting == 1'b1 && u_dut.ctx_enable == u_dut.u_ring.ctx_enable_ring);
      released = now_ps() - rise;
      if (ns(released) > core_recovery)
        core_recovery = ns(released);
      if (ns(released) > interface_limit)
        error(RULE_RECOVERY, $sformatf("core reported and took CTX_ENABLE %0.1f ns after the core reset's rise",
                                       ns(released)));
    end
    progress++;
  endtask

  // ==========================================================================
  // Count clear at a core reset (R36)
  // ==========================================================================

  int    clear_outcomes [3][2][3];
  real   longest_late = 0.0;
  string mode_names [3] = '{"after the write", "after the handover", "after the capture"};

  task automatic clear_trial(input int trial);
    int     index;
    int     mode;
    bit     short_reset;
    longint written;
    longint fall;
    longint rise;
    longint seen_release;
    longint released;
    longint request_low;
    bit     applied;
    bit     late;
    int     outcome;

    index       = $urandom_range(4);
    mode        = trial % 3;
    short_reset = (trial / 3) % 2 == 0;

    alarm_mask     = 5'h1f;
    alarm_permille = 200;
    #300000;
    ring_write(ADDR_ALARM_COUNT + 8'(index), 16'($urandom), written);

    case (mode)
      0: wait_odd(random_ps(0, 500000));
      1: begin
        wait (u_dut.u_ring.u_enable_crossing.held_data[index] == 1'b1);
        wait_odd(random_ps(0, 60000));
      end
      default: begin
        wait (u_dut.u_ring.u_enable_crossing.held_data[index] == 1'b1);
        wait (u_dut.u_ring.u_enable_crossing.acknowledge == 1'b1);
        wait_odd(random_ps(0, 45000));
      end
    endcase

    fall = now_ps();
    rst_n = 1'b0;
    wait_odd(short_reset ? random_ps(100000, 130000) : random_ps(130000, 300000));
    rise = now_ps();
    rst_n = 1'b1;

    wait (u_dut.core_rst_n == 1'b1);
    released = now_ps();
    for (int i = 0; i < 5; i++)
      if (count_of(i) != '0)
        error(RULE_CLEARS, $sformatf("count %0d reads %0d at the core's release", i, count_of(i)));
    wait (u_dut.core_rst_ring_n == 1'b1);
    seen_release = now_ps();
    #1500000;

    applied = 1'b0;
    late    = 1'b0;
    foreach (clears[n]) begin
      if (!clears[n].mask[index])
        continue;
      if (clears[n].at > written && clears[n].at < fall)
        applied = 1'b1;
      if (clears[n].at > fall) begin
        late = 1'b1;
        request_low = -1;
        foreach (enable_request_log[m])
          if (request_low < 0 && enable_request_log[m].at >= fall && enable_request_log[m].value[0] == 1'b0)
            request_low = enable_request_log[m].at;
        error(RULE_CLEARS, $sformatf("clear of count %0d applied %0.1f ns after the core reset's rise (%s, fall %0.1f ns after the write, reset %0.1f ns, core released %0.1f ns and ring request low %0.1f ns after the fall)",
                        index, ns(clears[n].at - rise), mode_names[mode], ns(fall - written), ns(rise - fall),
                        ns(released - fall), ns(request_low - fall)));
      end
    end

    // The ring's pending clear once the ring has seen the release
    begin
      bit checked;
      checked = 1'b0;
      foreach (ring_edges[n])
        if (!checked && ring_edges[n].at > seen_release) begin
          checked = 1'b1;
          if (ring_edges[n].pending[index])
            error(RULE_CLEARS, $sformatf("pending clear of count %0d kept after the ring saw the core's release", index));
        end
    end
    if (u_dut.u_ring.pending_clear[index])
      error(RULE_CLEARS, $sformatf("pending clear of count %0d still set 1.5 us after the core reset", index));

    @(negedge clk);
    if (int'(count_of(index)) != since_release[index])
      error(RULE_CLEARS, $sformatf("count %0d reads %0d after %0d events since the core's release", index, count_of(index),
                      since_release[index]));

    outcome = late ? 2 : (applied ? 0 : 1);
    if (late && ns(rise - fall) > longest_late)
      longest_late = ns(rise - fall);
    clear_outcomes[mode][short_reset][outcome]++;
    wait (u_dut.u_ring.reporting == 1'b1 && u_dut.ctx_enable == u_dut.u_ring.ctx_enable_ring);
    #1000000;
    progress++;
  endtask

  // ==========================================================================
  // Delays and snapshot age (R39), and clears kept (Section 7.4)
  // ==========================================================================

  typedef struct {
    longint     at;
    int         index;
    logic [15:0] value;
  } change_event_t;

  typedef struct {
    longint changed;
    longint stored;
  } resolved_t;

  change_event_t count_changes [$];
  resolved_t     resolved [$];
  bit            ages_on = 1'b0;
  logic [15:0]   last_count [5];
  int            ages = 0;
  real           max_age = 0.0;
  real           max_read_age = 0.0;
  real           max_enable_delay = 0.0;
  real           max_clear_delay = 0.0;
  int            enable_writes = 0;
  int            clear_writes = 0;
  int            clears_applied = 0;
  int            clears_lost = 0;
  int            clears_after_reset = 0;

  always @(u_dut.u_ring.count[0] or u_dut.u_ring.count[1] or u_dut.u_ring.count[2] or u_dut.u_ring.count[3] or
           u_dut.u_ring.count[4]) begin
    for (int i = 0; i < 5; i++) begin
      if (ages_on && count_of(i) != last_count[i])
        count_changes.push_back('{now_ps(), i, count_of(i)});
      last_count[i] = count_of(i);
    end
  end

  // A change is in the snapshot from the ring_clk edge that stores a value
  // at least as high, and a read's data flit returns it from the next edge.
  always @(u_dut.u_ring.snapshot) begin
    change_event_t kept [$];
    kept.delete();
    foreach (count_changes[n]) begin
      if (snapshot_count(count_changes[n].index) >= count_changes[n].value) begin
        ages++;
        if (ns(now_ps() - count_changes[n].at) > max_age)
          max_age = ns(now_ps() - count_changes[n].at);
        resolved.push_back('{count_changes[n].at, now_ps()});
      end else begin
        kept.push_back(count_changes[n]);
      end
    end
    count_changes = kept;
  end

  always @(posedge ring_clk) begin
    resolved_t kept [$];
    kept.delete();
    foreach (resolved[n]) begin
      if (now_ps() > resolved[n].stored) begin
        if (ns(now_ps() - resolved[n].changed) > max_read_age)
          max_read_age = ns(now_ps() - resolved[n].changed);
      end else begin
        kept.push_back(resolved[n]);
      end
    end
    resolved = kept;
  end

  // Handover periods of both crossings, from one rising request to the next
  longint enable_request_rise = -1;
  longint status_request_rise = -1;
  real    enable_period = 0.0;
  real    status_period = 0.0;

  always @(posedge u_dut.u_ring.u_enable_crossing.request) begin
    if (ages_on && enable_request_rise >= 0 && ns(now_ps() - enable_request_rise) > enable_period)
      enable_period = ns(now_ps() - enable_request_rise);
    enable_request_rise = now_ps();
  end

  always @(posedge u_dut.u_ring.u_status_crossing.request) begin
    if (ages_on && status_request_rise >= 0 && ns(now_ps() - status_request_rise) > status_period)
      status_period = ns(now_ps() - status_request_rise);
    status_request_rise = now_ps();
  end

  task automatic delay_phase();
    longint      taken;
    logic [15:0] value;
    alarm_mask     = 5'h1f;
    alarm_permille = 4;
    for (int i = 0; i < 5; i++)
      last_count[i] = count_of(i);
    ages_on = 1'b1;
    for (int n = 0; n < delay_trials; n++) begin
      wait_odd(random_ps(0, 1000000));
      do
        value = 16'($urandom);
      while (value == u_dut.u_ring.ctx_enable_ring);
      ring_write(ADDR_CTX_ENABLE, value, taken);
      wait (u_dut.ctx_enable == value);
      enable_writes++;
      if (ns(now_ps() - taken) > max_enable_delay)
        max_enable_delay = ns(now_ps() - taken);
      if (ns(now_ps() - taken) > interface_limit)
        error(RULE_DELAYS, $sformatf("enable took %0.1f ns to reach the core", ns(now_ps() - taken)));
      progress++;
    end
    alarm_permille = 0;
    #1500000;
    ages_on = 1'b0;
    foreach (count_changes[n])
      error(RULE_DELAYS, $sformatf("change of count %0d at %0.3f ns never reached the snapshot", count_changes[n].index,
                      ns(count_changes[n].at)));
    count_changes.delete();
  endtask

  // Each clear must be applied once, within the limit
  task automatic check_clear(input int index, input longint written);
    longint applied_at;
    applied_at = -1;
    foreach (clears[n])
      if (applied_at < 0 && clears[n].at > written && clears[n].mask[index])
        applied_at = clears[n].at;
    clear_writes++;
    if (applied_at < 0) begin
      clears_lost++;
      error(RULE_CLEARS, $sformatf("clear of count %0d written at %0.3f ns was lost", index, ns(written)));
    end else begin
      clears_applied++;
      if (ns(applied_at - written) > max_clear_delay)
        max_clear_delay = ns(applied_at - written);
      if (ns(applied_at - written) > interface_limit)
        error(RULE_DELAYS, $sformatf("clear of count %0d took %0.1f ns", index, ns(applied_at - written)));
    end
  endtask

  task automatic lost_phase();
    longint written [2];
    int     index [2];
    int     writes;
    alarm_mask     = 5'h1f;
    alarm_permille = 100;
    for (int n = 0; n < lost_trials; n++) begin
      // Every fifth clear follows a core reset, once the ring has seen the release
      if (n % 5 == 4) begin
        wait_odd(random_ps(0, 500000));
        rst_n = 1'b0;
        wait_odd(random_ps(100000, 300000));
        rst_n = 1'b1;
        wait (u_dut.core_rst_ring_n == 1'b1);
        clears_after_reset++;
      end
      wait_odd(random_ps(0, 1000000));
      writes   = ($urandom_range(2) == 0) ? 2 : 1;
      index[0] = $urandom_range(4);
      index[1] = (index[0] + 1 + $urandom_range(3)) % 5;
      for (int w = 0; w < writes; w++)
        ring_write(ADDR_ALARM_COUNT + 8'(index[w]), 16'($urandom), written[w]);
      #1200000;
      for (int w = 0; w < writes; w++)
        check_clear(index[w], written[w]);
      progress++;
    end
    alarm_permille = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("edge_trials=%d", edge_trials));
    void'($value$plusargs("clear_trials=%d", clear_trials));
    void'($value$plusargs("delay_trials=%d", delay_trials));
    void'($value$plusargs("lost_trials=%d", lost_trials));
    void'($urandom(seed));
    for (int i = 0; i < 5; i++) begin
      model[i]         = '0;
      since_release[i] = 0;
    end

    fork
      run_clk();
      run_ring_clk();
    join_none

    u_dut.u_maskgen.seeded_drive = 1'b1;
    u_dut.u_smru.k1_drive        = 16'($urandom);
    u_dut.u_smru.k2_drive        = 16'($urandom);
    u_dut.u_dispatch.busy_drive  = 1'b1;

    wait_odd(300000);
    rst_n = 1'b1;
    wait_odd(random_ps(0, 100000));
    ring_rst_n = 1'b1;
    ring_cycles(4);
    wait (u_dut.u_ring.reporting == 1'b1);

    for (int n = 0; n < edge_trials; n++)
      ring_reset_trial();
    set_enable(16'h5a5a);
    for (int n = 0; n < edge_trials; n++)
      core_reset_trial();
    for (int n = 0; n < clear_trials; n++)
      clear_trial(n);
    delay_phase();
    lost_phase();

    $display("edges ring_rst_n to clk, core enables: %s", histogram(enable_edges));
    $display("edges ring_rst_n to clk, core status request: %s", histogram(status_request_edges));
    $display("edges rst_n to ring_clk, snapshot: %s", histogram(snapshot_edges));
    $display("edges rst_n to ring_clk, ring enable request: %s", histogram(enable_request_edges));
    $display("phases of the ring_rst_n fall in clk tenths: %s", tenths(ring_phases));
    $display("phases of the rst_n fall in ring_clk tenths: %s", tenths(core_phases));
    $display("header beats: edges 1 to 3 saw the enable in %0d of %0d trials, edge 4 in %0d", header_seen,
             header_trials, header_seen_fourth);
    $display("recovery: core reports %0.1f ns after a ring reset, reports and takes CTX_ENABLE %0.1f ns after a core reset",
             ring_recovery, core_recovery);
    for (int mode = 0; mode < 3; mode++)
      for (int length = 1; length >= 0; length--)
        $display("clears at a core reset %s, reset %s: applied before %0d, discarded %0d, applied late %0d",
                 mode_names[mode], length ? "100-130 ns" : "130-300 ns", clear_outcomes[mode][length][0],
                 clear_outcomes[mode][length][1], clear_outcomes[mode][length][2]);
    $display("clears at a core reset: longest reset with a late clear %0.1f ns", longest_late);
    $display("enable delay: %0d writes, max %0.1f ns (derived %0.0f, limit %0.0f, interface %0.0f)", enable_writes,
             max_enable_delay, enable_derived, enable_derived * allowance, interface_limit);
    $display("clear delay: %0d clears, max %0.1f ns (derived %0.0f, limit %0.0f, interface %0.0f)", clears_applied,
             max_clear_delay, enable_derived, enable_derived * allowance, interface_limit);
    $display("snapshot age: %0d changes, max %0.1f ns at the snapshot register, %0.1f ns to a read's data edge (derived %0.0f, limit %0.0f, interface %0.0f)",
             ages, max_age, max_read_age, snapshot_derived, snapshot_derived * allowance, interface_limit);
    $display("transfer period: enables at most %0.1f ns, status at most %0.1f ns", enable_period, status_period);
    $display("clears without a discarding reset: %0d written (%0d after a core reset), %0d applied, %0d lost",
             clear_writes, clears_after_reset, clears_applied, clears_lost);
    $display("count model checks %0d, changes between edges %0d", model_checks, between_edges);

    if (max_enable_delay > enable_derived * allowance)
      error(RULE_DELAYS, $sformatf("enable delay %0.1f ns over %0.0f ns", max_enable_delay, enable_derived * allowance));
    if (max_clear_delay > enable_derived * allowance)
      error(RULE_DELAYS, $sformatf("clear delay %0.1f ns over %0.0f ns", max_clear_delay, enable_derived * allowance));
    if (max_age > snapshot_derived * allowance)
      error(RULE_DELAYS, $sformatf("snapshot age %0.1f ns over %0.0f ns", max_age, snapshot_derived * allowance));
    if (max_age > interface_limit)
      error(RULE_DELAYS, $sformatf("snapshot age %0.1f ns over the interface's %0.0f ns", max_age, interface_limit));
    if (ages == 0 || enable_writes == 0 || clear_writes == 0 || header_trials == 0)
      error(RULE_BENCH, "a measurement has no samples");

    for (int rule = 0; rule < 5; rule++)
      $display("rule %s: %s, %0d errors", rule_names[rule], rule_errors[rule] == 0 ? "PASS" : "FAIL",
               rule_errors[rule]);
    $display("SUMMARY errors %0d", errors);
    $display("ring_reset_timing: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // A wait that never ends fails the run
  initial begin
    int last;
    last = -1;
    forever begin
      #50000000;
      if (progress == last) begin
        error(RULE_BENCH, "no progress in 50 us");
        $display("SUMMARY errors %0d", errors);
        $display("ring_reset_timing: FAIL");
        $finish;
      end
      last = progress;
    end
  end

endmodule
