// ----------------------------------------------------------------------------
// echidna_dispatch_egress.sv
// Lane results, egress buffers and host output
// ----------------------------------------------------------------------------

module echidna_dispatch_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         reserve,
  input  logic         reserve_slot,
  input  logic [3:0]   reserve_ctx,
  input  logic         reserve_dir,
  input  logic         reserve_refused,
  input  logic         reserve_tweaked,
  output logic [1:0]   egress_free,
  output logic [1:0]   unit_active,
  output logic [7:0]   unit_ctx,

  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  output logic         fifo_pop,

  input  logic [3:0]   lane_taken,
  input  logic [3:0]   lane_out_valid,
  output logic [3:0]   lane_out_ready,
  input  logic [511:0] lane_out_data,
  input  logic [3:0]   lane_out_error,

  output logic [1:0]   sram_enable,
  output logic [1:0]   sram_write,
  output logic [19:0]  sram_addr,
  output logic [31:0]  sram_wdata,
  input  logic [63:0]  sram_rdata,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [5:0]   m_axis_tuser
);

  function automatic logic [31:0] swap_bytes(input logic [31:0] word);
    swap_bytes = {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // --------------------------------------------------------------------------
  // Lane results
  // --------------------------------------------------------------------------

  logic         started;
  logic         started_clk;
  logic         ready_clk;
  logic [3:0]   arrival;
  logic [3:0]   arrival_fault;
  logic         failed;
  logic [3:0]   result_full;
  logic [3:0]   result_error;
  logic [3:0]   result_clear;
  logic [23:0]  result_count;
  logic [511:0] result_data;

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

  // The buffer of every dispatched unit is reserved, so results are always
  // taken in the cycle they appear.
  echidna_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (started & ~(&lane_out_ready)),
    .test_en   (test_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_out_ready <= '0;
    end else begin
      lane_out_ready <= '1;
    end
  end

  // Lane order check
  // Each lane returns its result exactly 164 cycles after taking the block,
  // so results must arrive in the order and in the groups in which the lanes
  // took their blocks. The groups are recorded as lane masks, at most 24 at a
  // time (six blocks in flight in each lane). A result that arrives in
  // another group, with no group recorded, or on a lane that still holds one
  // is a fault, and a held result is never overwritten.
  localparam int ORDER_DEPTH = 24;

  logic [4:0]  order_write;
  logic [4:0]  order_read;
  logic [4:0]  order_count;
  logic        order_empty;
  logic        order_full;
  logic        order_push;
  logic        order_pop;
  logic [3:0]  order_head;
  logic [95:0] order_mask;
  logic        order_fault;
  logic        order_clk;

  assign arrival     = lane_out_valid & lane_out_ready;
  assign order_empty = (order_count == 5'd0);
  assign order_full  = (order_count == 5'(ORDER_DEPTH));
  assign order_push  = (|lane_taken) & (~order_full | (|arrival));
  assign order_pop   = (|arrival) & ~order_empty;
  assign order_fault = ((|arrival) & (order_empty | (order_head != arrival))) | ((|lane_taken) & ~order_push);

  always_comb begin
    order_head = '0;
    for (int e = 0; e < ORDER_DEPTH; e++) begin
      order_head = order_head | (order_mask[4*e +: 4] & {4{order_read == 5'(e)}});
    end
  end

  echidna_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (order_push | order_pop),
    .test_en   (test_en),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= (order_write == 5'(ORDER_DEPTH - 1)) ? 5'd0 : order_write + 5'd1;
      end
      if (order_pop) begin
        order_read <= (order_read == 5'(ORDER_DEPTH - 1)) ? 5'd0 : order_read + 5'd1;
      end
      order_count <= order_count + {4'd0, order_push} - {4'd0, order_pop};
    end
  end

  for (genvar e = 0; e < ORDER_DEPTH; e++) begin : g_order
    logic       entry_clk;
    logic [3:0] entry;

    echidna_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (order_push & (order_write == 5'(e))),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= lane_taken;
      end
    end

    assign order_mask[4*e +: 4] = entry;
  end

  // Held results
  // A lane's arrival count names the block it holds, because each lane gets
  // every fourth block of a unit.
  for (genvar i = 0; i < 4; i++) begin : g_result
    logic         data_clk;
    logic         flag_clk;
    logic         count_clk;
    logic [127:0] data;
    logic         error;
    logic [5:0]   count;
    logic         full;

    assign arrival_fault[i] = arrival[i] & full;

    echidna_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (arrival[i] & ~full),
      .test_en   (test_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data  <= '0;
        error <= 1'b0;
      end else begin
        data  <= lane_out_data[128*i +: 128];
        error <= lane_out_error[i];
      end
    end

    echidna_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (arrival[i]),
      .test_en   (test_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 6'd1;
      end
    end

    echidna_clock_gate u_flag_gate (
      .clk       (clk),
      .enable    (arrival[i] | result_clear[i]),
      .test_en   (test_en),
      .gated_clk (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        full <= 1'b0;
      end else begin
        full <= arrival[i];
      end
    end

    assign result_data[128*i +: 128] = data;
    assign result_error[i]           = error;
    assign result_count[6*i +: 6]    = count;
    assign result_full[i]            = full;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic       receive;
  logic       output_unit;
  logic [1:0] complete_now;
  logic       block_error;
  logic       block_done;
  logic       output_done;
  logic [1:0] unit_reserved;
  logic [1:0] unit_complete;
  logic [1:0] unit_refused;
  logic [1:0] unit_tweaked;
  logic [1:0] unit_error;
  logic [1:0] unit_dir;

  for (genvar p = 0; p < 2; p++) begin : g_unit
    logic       reserve_here;
    logic       error_here;
    logic       done_here;
    logic       unit_clk;
    logic       reserved;
    logic       complete;
    logic       refused;
    logic       tweaked;
    logic       error;
    logic [3:0] ctx;
    logic       dir;

    assign reserve_here = reserve & (reserve_slot == 1'(p));
    assign error_here   = block_done & block_error & (receive == 1'(p));
    assign done_here    = output_done & (output_unit == 1'(p));

    echidna_clock_gate u_unit_gate (
      .clk       (clk),
      .enable    (reserve_here | error_here | complete_now[p] | done_here),
      .test_en   (test_en),
      .gated_clk (unit_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        reserved <= 1'b0;
        complete <= 1'b0;
        refused  <= 1'b0;
        tweaked  <= 1'b0;
        error    <= 1'b0;
        ctx      <= '0;
        dir      <= 1'b0;
      end else if (reserve_here) begin
        reserved <= 1'b1;
        complete <= 1'b0;
        refused  <= reserve_refused;
        tweaked  <= reserve_tweaked;
        error    <= reserve_refused;
        ctx      <= reserve_ctx;
        dir      <= reserve_dir;
      end else if (done_here) begin
        reserved <= 1'b0;
        complete <= 1'b0;
      end else begin
        if (complete_now[p]) begin
          complete <= 1'b1;
        end
        if (error_here) begin
          error <= 1'b1;
        end
      end
    end

    assign unit_reserved[p]   = reserved;
    assign unit_complete[p]   = complete;
    assign unit_refused[p]    = refused;
    assign unit_tweaked[p]    = tweaked;
    assign unit_error[p]      = error;
    assign unit_dir[p]        = dir;
    assign unit_ctx[4*p +: 4] = ctx;
    assign unit_active[p]     = reserved;
    assign egress_free[p]     = ~reserved;
  end

  // --------------------------------------------------------------------------
  // Receive and whitening
  // --------------------------------------------------------------------------

  logic         tweak_loaded;
  logic [7:0]   drain_block;
  logic [1:0]   drain_word;
  logic [9:0]   drain_shadow;
  logic [5:0]   drain_count;
  logic         drain_fault;
  logic         receiving;
  logic         skip;
  logic         load_tweak;
  logic         drain;
  logic         unit_done;
  logic         receive_clk;
  logic         drain_clk;
  logic         shadow_clk;
  logic         failed_clk;
  logic [127:0] tweak;
  logic [127:0] drain_data;
  logic [31:0]  drain_result;
  logic [31:0]  tweak_word;
  logic [31:0]  white_word;
  logic         wdata_clk;

  // Refused units carry no results and are complete at once. Any T(0)
  // requested for a unit refused on its framing is taken and dropped.
  assign receiving  = unit_reserved[receive] & ~unit_complete[receive];
  assign skip       = receiving & unit_refused[receive] & (~unit_tweaked[receive] | fifo_valid);
  assign load_tweak = receiving & ~unit_refused[receive] & ~tweak_loaded & fifo_valid;
  assign fifo_pop   = (skip & unit_tweaked[receive]) | load_tweak;
  assign drain      = receiving & ~unit_refused[receive] & tweak_loaded & ((drain_word != 2'd0) | result_full[drain_block[1:0]] | failed);
  assign block_done = drain & (drain_word == 2'd3);
  assign unit_done  = block_done & (drain_block == 8'd255);

  assign complete_now[0] = ~receive & (skip | unit_done);
  assign complete_now[1] = receive & (skip | unit_done);

  for (genvar i = 0; i < 4; i++) begin : g_clear
    assign result_clear[i] = block_done & (drain_block[1:0] == 2'(i));
  end

  echidna_clock_gate u_receive_gate (
    .clk       (clk),
    .enable    (skip | load_tweak | unit_done),
    .test_en   (test_en),
    .gated_clk (receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      receive      <= 1'b0;
      tweak_loaded <= 1'b0;
    end else begin
      receive      <= receive ^ (skip | unit_done);
      tweak_loaded <= load_tweak;
    end
  end

  echidna_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain),
    .test_en   (test_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_block <= '0;
      drain_word  <= '0;
    end else begin
      drain_word <= drain_word + 2'd1;
      if (drain_word == 2'd3) begin
        drain_block <= drain_block + 8'd1;
      end
    end
  end

  // Drain check
  // The drain position is counted twice, and a drained result must be held
  // by a lane whose arrival count has just passed the block being written. An
  // upset in any of these counters is thus caught at the first word it would
  // misplace or whiten with the wrong T(j), and that word is written as zero.
  echidna_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (drain),
    .test_en   (test_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_shadow <= '0;
    end else begin
      drain_shadow <= drain_shadow + 10'd1;
    end
  end

  always_comb begin
    case (drain_block[1:0])
      2'd0:    drain_count = result_count[5:0];
      2'd1:    drain_count = result_count[11:6];
      2'd2:    drain_count = result_count[17:12];
      default: drain_count = result_count[23:18];
    endcase
  end

  assign drain_fault = drain & (~result_full[drain_block[1:0]] | (drain_count != drain_block[7:2] + 6'd1) | (drain_shadow != {drain_block, drain_word}));

  // Fail closed
  // After a lane order or drain fault every block is written as zero and the
  // drain stops waiting for results, since their count is no longer known.
  // Units whose output starts later leave as zero with the error bit set.
  // Only a core reset clears the state.
  echidna_clock_gate u_failed_gate (
    .clk       (clk),
    .enable    (~failed & ((|arrival_fault) | order_fault | drain_fault)),
    .test_en   (test_en),
    .gated_clk (failed_clk)
  );

  always_ff @(posedge failed_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
    end else begin
      failed <= 1'b1;
    end
  end

  echidna_dispatch_tweak u_tweak (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (load_tweak),
    .step    (block_done),
    .first   (fifo_data),
    .tweak   (tweak)
  );

  always_comb begin
    case (drain_block[1:0])
      2'd0:    drain_data = result_data[127:0];
      2'd1:    drain_data = result_data[255:128];
      2'd2:    drain_data = result_data[383:256];
      default: drain_data = result_data[511:384];
    endcase
  end

  assign block_error = result_error[drain_block[1:0]] | failed | drain_fault;

  always_comb begin
    case (drain_word)
      2'd0:    drain_result = drain_data[127:96];
      2'd1:    drain_result = drain_data[95:64];
      2'd2:    drain_result = drain_data[63:32];
      default: drain_result = drain_data[31:0];
    endcase
  end

  always_comb begin
    case (drain_word)
      2'd0:    tweak_word = tweak[127:96];
      2'd1:    tweak_word = tweak[95:64];
      2'd2:    tweak_word = tweak[63:32];
      default: tweak_word = tweak[31:0];
    endcase
  end

  // A dropped block is written as zero after whitening, so no tweak leaves
  assign white_word = block_error ? 32'd0 : (drain_result ^ tweak_word);

  echidna_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (drain),
    .test_en   (test_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata <= '0;
    end else begin
      sram_wdata <= swap_bytes(white_word);
    end
  end

  // --------------------------------------------------------------------------
  // Output fetch
  // --------------------------------------------------------------------------

  logic       fetch_high;
  logic       fetch_done;
  logic [8:0] fetch_beat;
  logic [1:0] in_flight;
  logic [2:0] occupancy;
  logic       issue_low;
  logic       send_start;
  logic       send_failed;
  logic       send_zero;
  logic       fetch_read;
  logic       pop;
  logic       land;
  logic       fetch_clk;
  logic       flight_clk;
  logic       output_clk;
  logic       send_clk;

  assign pop         = m_axis_tvalid & m_axis_tready;
  assign output_done = pop & m_axis_tlast;

  // The queue after the capture registers holds two beats and the output
  // register one. A beat is fetched only when a place is sure to be free
  // when it lands, four cycles later.
  assign issue_low  = unit_complete[output_unit] & ~fetch_done & ~fetch_high & ((occupancy < 3'd3) | ((occupancy == 3'd3) & pop));
  assign send_start = issue_low & (fetch_beat == 9'd0);
  assign send_zero  = unit_refused[output_unit] | (send_start ? failed : send_failed);
  assign fetch_read = (issue_low | fetch_high) & ~send_zero;

  echidna_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (issue_low | fetch_high | output_done),
    .test_en   (test_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_high <= 1'b0;
      fetch_done <= 1'b0;
      fetch_beat <= '0;
    end else if (output_done) begin
      fetch_high <= 1'b0;
      fetch_done <= 1'b0;
      fetch_beat <= '0;
    end else begin
      fetch_high <= issue_low;
      if (fetch_high) begin
        fetch_beat <= fetch_beat + 9'd1;
      end
      if (fetch_high & (fetch_beat == 9'd511)) begin
        fetch_done <= 1'b1;
      end
    end
  end

  // A unit leaving when the egress fails keeps its data and error bit, so that
  // tuser stays constant within it. Its blocks were all written before.
  echidna_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (send_start | output_done),
    .test_en   (test_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_failed <= 1'b0;
    end else begin
      send_failed <= send_start & failed;
    end
  end

  echidna_clock_gate u_flight_gate (
    .clk       (clk),
    .enable    (issue_low | land),
    .test_en   (test_en),
    .gated_clk (flight_clk)
  );

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, issue_low} - {1'b0, land};
    end
  end

  echidna_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_done),
    .test_en   (test_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_unit <= 1'b0;
    end else begin
      output_unit <= ~output_unit;
    end
  end

  // --------------------------------------------------------------------------
  // Egress buffer ports
  // --------------------------------------------------------------------------

  logic [1:0] sram_clk;

  for (genvar p = 0; p < 2; p++) begin : g_sram
    logic       drain_here;
    logic       read_here;
    logic       enable_next;
    logic       enable_q;
    logic       write_q;
    logic [9:0] addr_q;

    assign drain_here  = drain & (receive == 1'(p));
    assign read_here   = fetch_read & (output_unit == 1'(p));
    assign enable_next = drain_here | read_here;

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
        write_q  <= drain_here;
        if (drain_here) begin
          addr_q <= {drain_block, drain_word};
        end else if (read_here) begin
          addr_q <= {fetch_beat, fetch_high};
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
  logic stage1_valid;
  logic stage1_high;
  logic stage1_last;
  logic stage1_zero;
  logic stage2_valid;
  logic stage2_high;
  logic stage2_last;
  logic stage2_zero;
  logic stage3_valid;
  logic stage3_high;
  logic stage3_last;
  logic stage3_zero;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  echidna_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (issue_low | fetch_high | stage1_valid),
    .test_en   (test_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_high  <= 1'b0;
      stage1_last  <= 1'b0;
      stage1_zero  <= 1'b0;
    end else begin
      stage1_valid <= issue_low | fetch_high;
      stage1_high  <= fetch_high;
      stage1_last  <= fetch_beat == 9'd511;
      stage1_zero  <= send_zero;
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
      stage2_high  <= 1'b0;
      stage2_last  <= 1'b0;
      stage2_zero  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_high  <= stage1_high;
      stage2_last  <= stage1_last;
      stage2_zero  <= stage1_zero;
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
      stage3_high  <= 1'b0;
      stage3_last  <= 1'b0;
      stage3_zero  <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_high  <= stage2_high;
      stage3_last  <= stage2_last;
      stage3_zero  <= stage2_zero;
    end
  end

  // Capture registers at the SRAM outputs
  logic [63:0] capture;
  logic [1:0]  capture_clk;

  for (genvar p = 0; p < 2; p++) begin : g_capture
    logic [31:0] word;

    echidna_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (stage2_valid & ~stage2_zero & (output_unit == 1'(p))),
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

  // Beat assembly
  logic [31:0] low_word;
  logic [31:0] captured;
  logic        low_clk;

  assign captured = output_unit ? capture[63:32] : capture[31:0];

  echidna_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (stage3_valid & ~stage3_high),
    .test_en   (test_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_word <= '0;
    end else begin
      low_word <= captured;
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  logic [70:0] landing;
  logic [70:0] queue0;
  logic [70:0] queue1;
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;
  logic        take;
  logic        queue0_clk;
  logic        queue1_clk;
  logic        queue_clk;
  logic        tvalid_clk;
  logic        beat_clk;

  assign land     = stage3_valid & stage3_high;
  assign landing  = {unit_error[output_unit] | send_failed, unit_dir[output_unit], unit_ctx[4*output_unit +: 4], stage3_last, stage3_zero ? 64'd0 : {captured, low_word}};

  // The output register is loaded only when empty, which also keeps the
  // beats at least two cycles apart.
  assign take       = ~m_axis_tvalid & (queue_count != 2'd0);
  assign occupancy  = {1'b0, queue_count} + {2'b00, m_axis_tvalid} + {1'b0, in_flight};

  echidna_clock_gate u_queue0_gate (
    .clk       (clk),
    .enable    (land & ~queue_write),
    .test_en   (test_en),
    .gated_clk (queue0_clk)
  );

  always_ff @(posedge queue0_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue0 <= '0;
    end else begin
      queue0 <= landing;
    end
  end

  echidna_clock_gate u_queue1_gate (
    .clk       (clk),
    .enable    (land & queue_write),
    .test_en   (test_en),
    .gated_clk (queue1_clk)
  );

  always_ff @(posedge queue1_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue1 <= '0;
    end else begin
      queue1 <= landing;
    end
  end

  echidna_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (land | take),
    .test_en   (test_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write ^ land;
      queue_read  <= queue_read ^ take;
      queue_count <= queue_count + {1'b0, land} - {1'b0, take};
    end
  end

  // Output register
  echidna_clock_gate u_tvalid_gate (
    .clk       (clk),
    .enable    (take | pop),
    .test_en   (test_en),
    .gated_clk (tvalid_clk)
  );

  always_ff @(posedge tvalid_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= take;
    end
  end

  echidna_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (take),
    .test_en   (test_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end else if (queue_read) begin
      m_axis_tuser <= queue1[70:65];
      m_axis_tlast <= queue1[64];
      m_axis_tdata <= queue1[63:0];
    end else begin
      m_axis_tuser <= queue0[70:65];
      m_axis_tlast <= queue0[64];
      m_axis_tdata <= queue0[63:0];
    end
  end

endmodule
