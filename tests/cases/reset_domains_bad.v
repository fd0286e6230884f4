// ----------------------------------------------------------------------------
// reset_domains_bad.v
// Two unguarded reset-domain crossings for the reset check
// ----------------------------------------------------------------------------

module case_sync (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire meta_q;

  sg13g2_dfrbpq_1 meta (
    .Q(meta_q),
    .CLK(clk),
    .D(d),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 stage (
    .Q(q),
    .CLK(clk),
    .D(meta_q),
    .RESET_B(rst_n)
  );
endmodule

module reset_domains_case (clk, rst_n, ring_rst_n, test_mode, scan_en, din, dout_data, dout_gated, dout_sync,
    dout_scan, dout_test);
  input clk;
  input rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input din;
  output dout_data;
  output dout_gated;
  output dout_sync;
  output dout_scan;
  output dout_test;
  wire one;
  wire released;
  wire ring_rst_core_n;
  wire source_q;
  wire source_n;
  wire source_buf;
  wire gated_clk;
  wire test_d;

  // Ring reset in the core clock
  sg13g2_tiehi u_tie (
    .L_HI(one)
  );
  case_sync u_ring_reset_core_sync (
    .clk(clk),
    .rst_n(ring_rst_n),
    .d(one),
    .q(released)
  );
  sg13g2_mux2_1 u_reset_mux (
    .X(ring_rst_core_n),
    .A0(released),
    .A1(ring_rst_n),
    .S(test_mode)
  );

  // Register cleared by the ring reset
  sg13g2_dfrbpq_1 source (
    .Q(source_q),
    .CLK(clk),
    .D(din),
    .RESET_B(ring_rst_core_n)
  );

  // Same-clock path to a core register
  sg13g2_inv_1 u_source_inv (
    .Y(source_n),
    .A(source_q)
  );
  sg13g2_dfrbpq_1 capture (
    .Q(dout_data),
    .CLK(clk),
    .D(source_n),
    .RESET_B(rst_n)
  );

  // Clock gate enable of a core register
  sg13g2_buf_1 u_source_buf (
    .X(source_buf),
    .A(source_q)
  );
  sg13g2_slgcp_1 u_gate (
    .GCLK(gated_clk),
    .CLK(clk),
    .GATE(source_buf),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 gated (
    .Q(dout_gated),
    .CLK(gated_clk),
    .D(din),
    .RESET_B(rst_n)
  );

  // Designed crossing, its first stage exempt
  case_sync u_data_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(source_q),
    .q(dout_sync)
  );

  // Paths cut by scan_en and test_mode
  sg13g2_sdfrbpq_1 scan (
    .Q(dout_scan),
    .CLK(clk),
    .D(din),
    .RESET_B(rst_n),
    .SCD(source_q),
    .SCE(scan_en)
  );
  sg13g2_mux2_1 u_test_mux (
    .X(test_d),
    .A0(din),
    .A1(source_q),
    .S(test_mode)
  );
  sg13g2_dfrbpq_1 test (
    .Q(dout_test),
    .CLK(clk),
    .D(test_d),
    .RESET_B(rst_n)
  );
endmodule
