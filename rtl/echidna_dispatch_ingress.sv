// ----------------------------------------------------------------------------
// echidna_dispatch_ingress.sv
// Host input, ingress buffers and lane distribution
// ----------------------------------------------------------------------------

module echidna_dispatch_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [4:0]   s_axis_tuser,

  input  logic [15:0]  ctx_enable,
  input  logic [15:0]  k1_valid,
  input  logic [15:0]  k2_valid,
  output logic         unit_refused,
  output logic [1:0]   slot_active,
  output logic [7:0]   slot_ctx,

  output logic         tw_req_valid,
  input  logic         tw_req_ready,
  output logic [3:0]   tw_req_ctx,
  output logic [127:0] tw_req_dun,

  output logic         fifo_issue,
  input  logic         fifo_room,
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  output logic         fifo_pop,

  input  logic [1:0]   egress_free,
  output logic         reserve,
  output logic         reserve_slot,
  output logic [3:0]   reserve_ctx,
  output logic         reserve_dir,
  output logic         reserve_refused,
  output logic         reserve_tweaked,

  output logic [1:0]   sram_enable,
  output logic [1:0]   sram_write,
  output logic [19:0]  sram_addr,
  output logic [31:0]  sram_wdata,
  input  logic [63:0]  sram_rdata,

  output logic [3:0]   lane_in_valid,
  input  logic [3:0]   lane_in_ready,
  output logic [511:0] lane_in_data,
  output logic [15:0]  lane_in_ctx,
  output logic [3:0]   lane_in_dir
);

  function automatic logic [31:0] swap_bytes(input logic [31:0] word);
    swap_bytes = {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  function automatic logic [63:0] swap_beat(input logic [63:0] beat);
    for (int k = 0; k < 8; k++) begin
      swap_beat[63-8*k -: 8] = beat[8*k +: 8];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Host framing
  // --------------------------------------------------------------------------

  logic       started;
  logic       ready_q;
  logic [9:0] beat;
  logic       fill;
  logic       refused_q;

  logic       started_clk;
  logic       ready_clk;
  logic       frame_clk;
  logic       refused_clk;

  logic       accept;
  logic       header_beat;
  logic       second_beat;
  logic       data_beat;
  logic       final_beat;
  logic       unit_end;
  logic       framing_error;
  logic [3:0] header_ctx;
  logic       header_ok;
  logic [8:0] data_index;
  logic       ready_next;
  logic       refused_next;

  logic [1:0] slot_filling;
  logic [1:0] slot_ready;
  logic [1:0] slot_refused;
  logic [1:0] slot_tweaked;
  logic [7:0] slot_ctx_q;
  logic [1:0] slot_dir;

  logic       request_wanted;
  logic       request_start;

  assign accept        = s_axis_tvalid & ready_q;
  assign header_beat   = (beat == 10'd0);
  assign second_beat   = (beat == 10'd1);
  assign data_beat     = ~header_beat & ~second_beat;
  assign final_beat    = (beat == 10'd513);
  assign unit_end      = accept & (s_axis_tlast | final_beat);
  assign framing_error = ~(s_axis_tlast & final_beat);
  assign header_ctx    = s_axis_tuser[3:0];
  assign header_ok     = ctx_enable[header_ctx] & k1_valid[header_ctx] & k2_valid[header_ctx];
  assign data_index    = beat[8:0] - 9'd2;

  // Out of reset
  echidna_clock_gate u_started_gate (
    .clk       (clk),
    .enable    (~started),
    .test_en   (test_en),
    .gated_clk (started_clk)
  );

  always_ff @(posedge started_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // Host ready
  // A new unit waits for a free slot and for the previous tweak request to
  // leave, because the data unit number register is shared.
  always_comb begin
    ready_next = 1'b0;
    if (started & ~accept) begin
      if (header_beat) begin
        ready_next = ~slot_filling[fill] & ~slot_ready[fill] & ~request_wanted & ~tw_req_valid;
      end else begin
        ready_next = 1'b1;
      end
    end
  end

  echidna_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (ready_next ^ ready_q),
    .test_en   (test_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign s_axis_tready = ready_q;

  // Beat count and fill slot
  echidna_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (accept),
    .test_en   (test_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      fill <= 1'b0;
    end else if (unit_end) begin
      beat <= '0;
      fill <= ~fill;
    end else begin
      beat <= beat + 10'd1;
    end
  end

  // Refused unit pulse
  // A unit refused at its header pulses then. A framing error is only known
  // at the last beat, so such a unit pulses there.
  assign refused_next = accept & ((header_beat & (~header_ok | s_axis_tlast)) | (unit_end & ~header_beat & framing_error & ~slot_refused[fill]));

  echidna_clock_gate u_refused_gate (
    .clk       (clk),
    .enable    (refused_next | refused_q),
    .test_en   (test_en),
    .gated_clk (refused_clk)
  );

  always_ff @(posedge refused_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else begin
      refused_q <= refused_next;
    end
  end

  assign unit_refused = refused_q;

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  logic       head;
  logic       dispatching;
  logic       stage3_valid;
  logic       stage3_last;
  logic       start;
  logic       pass;
  logic [1:0] release_slot;
  logic [1:0] slot_clk;

  for (genvar p = 0; p < 2; p++) begin : g_slot
    logic       fill_here;
    logic       slot_load;
    logic       filling;
    logic       ready;
    logic       refused;
    logic       tweaked;
    logic [3:0] ctx;
    logic       dir;

    assign fill_here = accept & (fill == 1'(p));
    assign slot_load = (fill_here & (header_beat | second_beat | unit_end)) | release_slot[p];

    echidna_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load),
      .test_en   (test_en),
      .gated_clk (slot_clk[p])
    );

    always_ff @(posedge slot_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        filling <= 1'b0;
        ready   <= 1'b0;
        refused <= 1'b0;
        tweaked <= 1'b0;
        ctx     <= '0;
        dir     <= 1'b0;
      end else if (release_slot[p]) begin
        ready <= 1'b0;
      end else if (header_beat) begin
        filling <= ~s_axis_tlast;
        ready   <= s_axis_tlast;
        refused <= ~header_ok | s_axis_tlast;
        tweaked <= 1'b0;
        ctx     <= header_ctx;
        dir     <= s_axis_tuser[4];
      end else begin
        if (second_beat) begin
          tweaked <= request_start;
        end
        if (unit_end) begin
          filling <= 1'b0;
          ready   <= 1'b1;
          refused <= refused | framing_error;
        end
      end
    end

    assign slot_filling[p]      = filling;
    assign slot_ready[p]        = ready;
    assign slot_refused[p]      = refused;
    assign slot_tweaked[p]      = tweaked;
    assign slot_ctx_q[4*p +: 4] = ctx;
    assign slot_dir[p]          = dir;
    assign slot_active[p]       = filling | ready;
  end

  assign slot_ctx = slot_ctx_q;

  // --------------------------------------------------------------------------
  // Tweak request
  // --------------------------------------------------------------------------

  logic         request_clk;
  logic         header_clk;
  logic         second_clk;
  logic         request_load;
  logic [63:0]  dun_high;
  logic [63:0]  dun_low;

  assign request_start = accept & second_beat & ~slot_refused[fill] & ~s_axis_tlast;
  assign fifo_issue    = request_wanted & fifo_room;
  assign request_load  = request_start | fifo_issue | (tw_req_valid & tw_req_ready);

  echidna_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load),
    .test_en   (test_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_wanted <= 1'b0;
      tw_req_valid   <= 1'b0;
    end else begin
      request_wanted <= request_start | (request_wanted & ~fifo_issue);
      tw_req_valid   <= fifo_issue | (tw_req_valid & ~tw_req_ready);
    end
  end

  // Data unit number
  echidna_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (accept & header_beat),
    .test_en   (test_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      dun_high   <= '0;
      tw_req_ctx <= '0;
    end else begin
      dun_high   <= swap_beat(s_axis_tdata);
      tw_req_ctx <= header_ctx;
    end
  end

  echidna_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (accept & second_beat),
    .test_en   (test_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      dun_low <= '0;
    end else begin
      dun_low <= swap_beat(s_axis_tdata);
    end
  end

  assign tw_req_dun = {dun_high, dun_low};

  // --------------------------------------------------------------------------
  // Ingress buffer writes
  // --------------------------------------------------------------------------

  logic        store;
  logic        write_low;
  logic        high_pending;
  logic [63:0] beat_word;
  logic [8:0]  beat_index;
  logic        beat_slot;
  logic        beat_clk;
  logic        pending_clk;
  logic        wdata_clk;

  // A data beat is registered at the pins and written as two words in the
  // next two cycles, which keeps the write port decode off the input path.
  assign store = accept & data_beat & ~slot_refused[fill];

  echidna_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (store),
    .test_en   (test_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_word  <= '0;
      beat_index <= '0;
      beat_slot  <= 1'b0;
    end else begin
      beat_word  <= s_axis_tdata;
      beat_index <= data_index;
      beat_slot  <= fill;
    end
  end

  echidna_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (store | write_low | high_pending),
    .test_en   (test_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_low    <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      write_low    <= store;
      high_pending <= write_low;
    end
  end

  echidna_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_low | high_pending),
    .test_en   (test_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata <= '0;
    end else if (write_low) begin
      sram_wdata <= beat_word[31:0];
    end else begin
      sram_wdata <= beat_word[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch control
  // --------------------------------------------------------------------------

  logic       issue_done;
  logic [7:0] issue_block;
  logic [1:0] issue_word;
  logic       issue;
  logic       begin_unit;
  logic       dispatch_clk;
  logic       dispatch_load;
  logic       head_clk;
  logic [3:0] lane_busy;
  logic [3:0] head_ctx;
  logic       writing_head;

  // The last beat of a unit is still being written for two cycles after the
  // slot is marked ready, and a read in that time would be lost.
  assign writing_head    = (write_low | high_pending) & (beat_slot == head);
  assign head_ctx        = head ? slot_ctx_q[7:4] : slot_ctx_q[3:0];
  assign start           = ~dispatching & ~writing_head & slot_ready[head] & egress_free[head] & (~slot_tweaked[head] | fifo_valid);
  assign pass            = start & slot_refused[head];
  assign begin_unit      = start & ~slot_refused[head];
  assign fifo_pop        = start & slot_tweaked[head];
  assign reserve         = start;
  assign reserve_slot    = head;
  assign reserve_ctx     = head_ctx;
  assign reserve_dir     = slot_dir[head];
  assign reserve_refused = slot_refused[head];
  assign reserve_tweaked = slot_tweaked[head];

  assign release_slot[0] = ~head & (pass | (stage3_valid & stage3_last));
  assign release_slot[1] = head & (pass | (stage3_valid & stage3_last));

  // Block j goes to lane j mod 4. Blocks are read in order, each only once
  // its lane register has been handed over, so a lane takes block j + 4 at
  // least eight cycles after blocks 0 to j have all been taken. The egress
  // relies on this to hold one result per lane.
  assign issue = dispatching & ~issue_done & ((issue_word != 2'd0) | ~lane_busy[issue_block[1:0]]);

  assign dispatch_load = begin_unit | issue | (stage3_valid & stage3_last);

  echidna_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (dispatch_load),
    .test_en   (test_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatching <= 1'b0;
      issue_done  <= 1'b0;
      issue_block <= '0;
      issue_word  <= '0;
    end else if (begin_unit) begin
      dispatching <= 1'b1;
      issue_done  <= 1'b0;
      issue_block <= '0;
      issue_word  <= '0;
    end else begin
      if (stage3_valid & stage3_last) begin
        dispatching <= 1'b0;
      end
      if (issue) begin
        issue_word <= issue_word + 2'd1;
        if (issue_word == 2'd3) begin
          issue_block <= issue_block + 8'd1;
        end
        if ((issue_word == 2'd3) & (issue_block == 8'd255)) begin
          issue_done <= 1'b1;
        end
      end
    end
  end

  echidna_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (|release_slot),
    .test_en   (test_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
    end else begin
      head <= ~head;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress buffer ports
  // --------------------------------------------------------------------------

  logic [1:0] sram_clk;

  for (genvar p = 0; p < 2; p++) begin : g_sram
    logic       host_low;
    logic       host_high;
    logic       read;
    logic       enable_next;
    logic       enable_q;
    logic       write_q;
    logic [9:0] addr_q;

    assign host_low    = write_low & (beat_slot == 1'(p));
    assign host_high   = high_pending & (beat_slot == 1'(p));
    assign read        = issue & (head == 1'(p));
    assign enable_next = host_low | host_high | read;

    echidna_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (enable_next | enable_q),
      .test_en   (test_en),
      .gated_clk (sram_clk[p])
    );

    always_ff @(posedge sram_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q  <= 1'b0;
        addr_q   <= '0;
      end else begin
        enable_q <= enable_next;
        write_q  <= host_low | host_high;
        if (host_low) begin
          addr_q <= {beat_index, 1'b0};
        end else if (host_high) begin
          addr_q <= {addr_q[9:1], 1'b1};
        end else if (read) begin
          addr_q <= {issue_block, issue_word};
        end
      end
    end

    assign sram_enable[p]        = enable_q;
    assign sram_write[p]         = write_q;
    assign sram_addr[10*p +: 10] = addr_q;
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Stage 1 holds the word at the SRAM inputs, stage 2 the word on the SRAM
  // outputs, stage 3 the word in the capture register.
  logic       stage1_valid;
  logic [1:0] stage1_lane;
  logic [1:0] stage1_word;
  logic       stage1_last;
  logic       stage2_valid;
  logic [1:0] stage2_lane;
  logic [1:0] stage2_word;
  logic       stage2_last;
  logic [1:0] stage3_lane;
  logic [1:0] stage3_word;
  logic       stage1_clk;
  logic       stage2_clk;
  logic       stage3_clk;

  echidna_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (issue | stage1_valid),
    .test_en   (test_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_lane  <= '0;
      stage1_word  <= '0;
      stage1_last  <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_lane  <= issue_block[1:0];
      stage1_word  <= issue_word;
      stage1_last  <= (issue_block == 8'd255) & (issue_word == 2'd3);
    end
  end

  echidna_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid | stage2_valid),
    .test_en   (test_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_lane  <= '0;
      stage2_word  <= '0;
      stage2_last  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_lane  <= stage1_lane;
      stage2_word  <= stage1_word;
      stage2_last  <= stage1_last;
    end
  end

  echidna_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid | stage3_valid),
    .test_en   (test_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_lane  <= '0;
      stage3_word  <= '0;
      stage3_last  <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_lane  <= stage2_lane;
      stage3_word  <= stage2_word;
      stage3_last  <= stage2_last;
    end
  end

  // Capture registers at the SRAM outputs
  logic [63:0] capture;
  logic [1:0]  capture_clk;

  for (genvar p = 0; p < 2; p++) begin : g_capture
    logic [31:0] word;

    echidna_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (stage2_valid & (head == 1'(p))),
      .test_en   (test_en),
      .gated_clk (capture_clk[p])
    );

    always_ff @(posedge capture_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= sram_rdata[32*p +: 32];
      end
    end

    assign capture[32*p +: 32] = word;
  end

  // --------------------------------------------------------------------------
  // Whitening
  // --------------------------------------------------------------------------

  logic [127:0] tweak;
  logic [31:0]  tweak_word;
  logic [31:0]  white_word;

  echidna_dispatch_tweak u_tweak (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (begin_unit),
    .step    (stage3_valid & (stage3_word == 2'd3)),
    .first   (fifo_data),
    .tweak   (tweak)
  );

  always_comb begin
    case (stage3_word)
      2'd0:    tweak_word = tweak[127:96];
      2'd1:    tweak_word = tweak[95:64];
      2'd2:    tweak_word = tweak[63:32];
      default: tweak_word = tweak[31:0];
    endcase
  end

  assign white_word = swap_bytes(head ? capture[63:32] : capture[31:0]) ^ tweak_word;

  // --------------------------------------------------------------------------
  // Lane links
  // --------------------------------------------------------------------------

  logic [3:0] handshake;
  logic [3:0] busy_set;
  logic [3:0] full_set;
  logic [3:0] lane_busy_next;
  logic [3:0] lane_valid_next;
  logic       lanes_clk;

  assign handshake = lane_in_valid & lane_in_ready;

  // Each lane sees valid as soon as its block is in the link register and
  // takes it in its own slot turn. Waiting for the other lanes would cost a
  // lane its turn, and the five-cycle loss would stay in its slot pattern.
  for (genvar i = 0; i < 4; i++) begin : g_lane_flags
    assign busy_set[i]        = issue & (issue_word == 2'd0) & (issue_block[1:0] == 2'(i));
    assign full_set[i]        = stage3_valid & (stage3_word == 2'd3) & (stage3_lane == 2'(i));
    assign lane_busy_next[i]  = (lane_busy[i] & ~handshake[i]) | busy_set[i];
    assign lane_valid_next[i] = (lane_in_valid[i] & ~handshake[i]) | full_set[i];
  end

  echidna_clock_gate u_lanes_gate (
    .clk       (clk),
    .enable    ((|handshake) | (|busy_set) | (|full_set)),
    .test_en   (test_en),
    .gated_clk (lanes_clk)
  );

  always_ff @(posedge lanes_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy     <= '0;
      lane_in_valid <= '0;
    end else begin
      lane_busy     <= lane_busy_next;
      lane_in_valid <= lane_valid_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_link
    logic [3:0] word_load;

    for (genvar w = 0; w < 4; w++) begin : g_word_load
      assign word_load[w] = stage3_valid & (stage3_lane == 2'(i)) & (stage3_word == 2'(w));
    end

    echidna_dispatch_link u_link (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .word_load (word_load),
      .word_data (white_word),
      .ctx       (head_ctx),
      .dir       (slot_dir[head]),
      .data      (lane_in_data[128*i +: 128]),
      .data_ctx  (lane_in_ctx[4*i +: 4]),
      .data_dir  (lane_in_dir[i])
    );
  end

endmodule
