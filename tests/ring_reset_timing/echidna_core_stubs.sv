// ----------------------------------------------------------------------------
// echidna_core_stubs.sv
// Bench-driven stand-ins for the core blocks
// ----------------------------------------------------------------------------

// The bench writes the *_drive variables through hierarchical references.
// Every output reads 0 while the block's reset is low, as the real blocks'
// registers do.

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
  output logic         egress_fault,
  output logic         egress_alarm,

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

  logic refused_drive = 1'b0;
  logic busy_drive    = 1'b0;

  assign unit_refused  = refused_drive & rst_n;
  assign busy          = busy_drive & rst_n;
  assign s_axis_tready = 1'b0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tdata  = '0;
  assign m_axis_tlast  = 1'b0;
  assign m_axis_tuser  = '0;
  assign ctx_inflight  = '0;
  assign egress_fault  = 1'b0;
  assign egress_alarm  = 1'b0;
  assign tw_req_valid  = 1'b0;
  assign tw_req_ctx    = '0;
  assign tw_req_dun    = '0;
  assign lane_in_valid = '0;
  assign lane_in_data  = '0;
  assign lane_in_ctx   = '0;
  assign lane_in_dir   = '0;
  assign lane_out_ready = '0;

endmodule

module echidna_lane #(
  parameter int SBOXES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_ctx,
  input  logic         in_dir,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_error,
  input  logic         mask_valid,
  input  logic [63:0]  mask_data,
  input  logic         kw_valid,
  output logic         kw_ready,
  input  logic [8:0]   kw_addr,
  input  logic [95:0]  kw_data,
  output logic         alarm
);

  logic alarm_drive = 1'b0;

  assign alarm     = alarm_drive & rst_n;
  assign scan_out  = '0;
  assign in_ready  = 1'b0;
  assign out_valid = 1'b0;
  assign out_data  = '0;
  assign out_error = 1'b0;
  assign kw_ready  = 1'b0;

endmodule

module echidna_smru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         test_en,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [31:0]  key_data,
  input  logic [3:0]   key_ctx,
  input  logic         key_tweak,
  input  logic         key_last,

  input  logic         mask_valid,
  input  logic [63:0]  mask_data,

  input  logic [15:0]  ctx_enable,
  input  logic [15:0]  ctx_inflight,
  input  logic         hold_keys,
  output logic [15:0]  k1_valid,
  output logic [15:0]  k2_valid,

  input  logic         tw_req_valid,
  output logic         tw_req_ready,
  input  logic [3:0]   tw_req_ctx,
  input  logic [127:0] tw_req_dun,
  output logic         tw_rsp_valid,
  output logic [127:0] tw_rsp_tweak,

  output logic [3:0]   kw_valid,
  input  logic [3:0]   kw_ready,
  output logic [8:0]   kw_addr,
  output logic [95:0]  kw_data
);

  logic [15:0] k1_drive = '0;
  logic [15:0] k2_drive = '0;

  assign k1_valid     = k1_drive & {16{rst_n}};
  assign k2_valid     = k2_drive & {16{rst_n}};
  assign key_ready    = 1'b0;
  assign tw_req_ready = 1'b0;
  assign tw_rsp_valid = 1'b0;
  assign tw_rsp_tweak = '0;
  assign kw_valid     = '0;
  assign kw_addr      = '0;
  assign kw_data      = '0;

endmodule

module echidna_maskgen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [31:0]  seed_data,
  output logic [3:0]   lane_mask_valid,
  output logic [255:0] lane_mask_data,
  output logic         smru_mask_valid,
  output logic [63:0]  smru_mask_data,
  output logic         seeded
);

  logic seeded_drive = 1'b0;

  assign seeded          = seeded_drive & rst_n;
  assign seed_ready      = 1'b0;
  assign lane_mask_valid = '0;
  assign lane_mask_data  = '0;
  assign smru_mask_valid = 1'b0;
  assign smru_mask_data  = '0;

endmodule
