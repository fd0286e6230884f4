// ----------------------------------------------------------------------------
// echidna_dispatch.sv
// Dispatcher between host streams and lanes
// ----------------------------------------------------------------------------

module echidna_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         test_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [4:0]   s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [5:0]   m_axis_tuser,

  input  logic [15:0]  ctx_enable,
  input  logic [15:0]  k1_valid,
  input  logic [15:0]  k2_valid,
  output logic [15:0]  ctx_inflight,
  output logic         busy,
  output logic         unit_refused,

  output logic         tw_req_valid,
  input  logic         tw_req_ready,
  output logic [3:0]   tw_req_ctx,
  output logic [127:0] tw_req_dun,
  input  logic         tw_rsp_valid,
  input  logic [127:0] tw_rsp_tweak,

  output logic [3:0]   lane_in_valid,
  input  logic [3:0]   lane_in_ready,
  output logic [511:0] lane_in_data,
  output logic [15:0]  lane_in_ctx,
  output logic [3:0]   lane_in_dir,
  input  logic [3:0]   lane_out_valid,
  output logic [3:0]   lane_out_ready,
  input  logic [511:0] lane_out_data,
  input  logic [3:0]   lane_out_error
);

  logic         fifo_issue;
  logic         fifo_room;
  logic         ingress_fifo_valid;
  logic [127:0] ingress_fifo_data;
  logic         ingress_fifo_pop;
  logic         egress_fifo_valid;
  logic [127:0] egress_fifo_data;
  logic         egress_fifo_pop;

  logic         reserve;
  logic         reserve_slot;
  logic [3:0]   reserve_ctx;
  logic         reserve_dir;
  logic         reserve_refused;
  logic         reserve_tweaked;
  logic [1:0]   egress_free;

  logic [1:0]   slot_active;
  logic [7:0]   slot_ctx;
  logic [1:0]   unit_active;
  logic [7:0]   unit_ctx;

  logic [3:0]   lane_taken;

  logic [1:0]   ingress_enable;
  logic [1:0]   ingress_write;
  logic [19:0]  ingress_addr;
  logic [31:0]  ingress_wdata;
  logic [63:0]  ingress_rdata;
  logic [1:0]   egress_enable;
  logic [1:0]   egress_write;
  logic [19:0]  egress_addr;
  logic [31:0]  egress_wdata;
  logic [63:0]  egress_rdata;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  echidna_dispatch_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .ctx_enable      (ctx_enable),
    .k1_valid        (k1_valid),
    .k2_valid        (k2_valid),
    .unit_refused    (unit_refused),
    .slot_active     (slot_active),
    .slot_ctx        (slot_ctx),
    .tw_req_valid    (tw_req_valid),
    .tw_req_ready    (tw_req_ready),
    .tw_req_ctx      (tw_req_ctx),
    .tw_req_dun      (tw_req_dun),
    .fifo_issue      (fifo_issue),
    .fifo_room       (fifo_room),
    .fifo_valid      (ingress_fifo_valid),
    .fifo_data       (ingress_fifo_data),
    .fifo_pop        (ingress_fifo_pop),
    .egress_free     (egress_free),
    .reserve         (reserve),
    .reserve_slot    (reserve_slot),
    .reserve_ctx     (reserve_ctx),
    .reserve_dir     (reserve_dir),
    .reserve_refused (reserve_refused),
    .reserve_tweaked (reserve_tweaked),
    .sram_enable     (ingress_enable),
    .sram_write      (ingress_write),
    .sram_addr       (ingress_addr),
    .sram_wdata      (ingress_wdata),
    .sram_rdata      (ingress_rdata),
    .lane_in_valid   (lane_in_valid),
    .lane_in_ready   (lane_in_ready),
    .lane_in_data    (lane_in_data),
    .lane_in_ctx     (lane_in_ctx),
    .lane_in_dir     (lane_in_dir)
  );

  echidna_sram_1024x32 u_ingress_sram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (ingress_enable[0]),
    .write     (ingress_write[0]),
    .addr      (ingress_addr[9:0]),
    .wdata     (ingress_wdata),
    .rdata     (ingress_rdata[31:0])
  );

  echidna_sram_1024x32 u_ingress_sram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (ingress_enable[1]),
    .write     (ingress_write[1]),
    .addr      (ingress_addr[19:10]),
    .wdata     (ingress_wdata),
    .rdata     (ingress_rdata[63:32])
  );

  // --------------------------------------------------------------------------
  // T(0) FIFO
  // --------------------------------------------------------------------------

  echidna_dispatch_tweak_fifo u_tweak_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .issue         (fifo_issue),
    .room          (fifo_room),
    .write         (tw_rsp_valid),
    .write_data    (tw_rsp_tweak),
    .ingress_valid (ingress_fifo_valid),
    .ingress_data  (ingress_fifo_data),
    .ingress_pop   (ingress_fifo_pop),
    .egress_valid  (egress_fifo_valid),
    .egress_data   (egress_fifo_data),
    .egress_pop    (egress_fifo_pop)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  assign lane_taken = lane_in_valid & lane_in_ready;

  echidna_dispatch_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .reserve         (reserve),
    .reserve_slot    (reserve_slot),
    .reserve_ctx     (reserve_ctx),
    .reserve_dir     (reserve_dir),
    .reserve_refused (reserve_refused),
    .reserve_tweaked (reserve_tweaked),
    .egress_free     (egress_free),
    .unit_active     (unit_active),
    .unit_ctx        (unit_ctx),
    .fifo_valid      (egress_fifo_valid),
    .fifo_data       (egress_fifo_data),
    .fifo_pop        (egress_fifo_pop),
    .lane_taken      (lane_taken),
    .lane_out_valid  (lane_out_valid),
    .lane_out_ready  (lane_out_ready),
    .lane_out_data   (lane_out_data),
    .lane_out_error  (lane_out_error),
    .sram_enable     (egress_enable),
    .sram_write      (egress_write),
    .sram_addr       (egress_addr),
    .sram_wdata      (egress_wdata),
    .sram_rdata      (egress_rdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

  echidna_sram_1024x32 u_egress_sram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (egress_enable[0]),
    .write     (egress_write[0]),
    .addr      (egress_addr[9:0]),
    .wdata     (egress_wdata),
    .rdata     (egress_rdata[31:0])
  );

  echidna_sram_1024x32 u_egress_sram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (egress_enable[1]),
    .write     (egress_write[1]),
    .addr      (egress_addr[19:10]),
    .wdata     (egress_wdata),
    .rdata     (egress_rdata[63:32])
  );

  // --------------------------------------------------------------------------
  // Contexts in flight
  // --------------------------------------------------------------------------

  // A unit holds its ingress slot from the header until its dispatch ends
  // and its egress buffer from the dispatch start until its last beat, so
  // the four descriptors together cover it without a gap.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      ctx_inflight[c] = (slot_active[0] & (slot_ctx[3:0] == 4'(c)))
                      | (slot_active[1] & (slot_ctx[7:4] == 4'(c)))
                      | (unit_active[0] & (unit_ctx[3:0] == 4'(c)))
                      | (unit_active[1] & (unit_ctx[7:4] == 4'(c)));
    end
  end

  assign busy = (|slot_active) | (|unit_active);

endmodule
