// ----------------------------------------------------------------------------
// echidna_sbox_ti_tb.sv
// Masked S-box register trace for the share model
// ----------------------------------------------------------------------------

module echidna_sbox_ti_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst_n;
  logic        test_en;
  logic        enable;
  logic [7:0]  in_share0;
  logic [7:0]  in_share1;
  logic [7:0]  in_share2;
  logic [13:0] fresh;
  logic [7:0]  out_share0;
  logic [7:0]  out_share1;
  logic [7:0]  out_share2;

  echidna_sbox_ti dut (.*);

  localparam int CYCLES = 400;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Random shares and fresh bits
  // --------------------------------------------------------------------------

  // Each line holds the registers after one rising edge and the inputs that
  // the next rising edge takes.
  int seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_en   = 1'b0;
    enable    = 1'b1;
    rst_n     = 1'b0;
    in_share0 = '0;
    in_share1 = '0;
    in_share2 = '0;
    fresh     = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      {in_share2, in_share1, in_share0} = 24'($urandom);
      fresh = 14'($urandom);
      #1;
      $display("TRACE in_share=%h fresh=%h stage1_a=%h stage1_d=%h stage2_a=%h stage2_d=%h stage2_e=%h stage3_a=%h stage3_inverse=%h stage4_out=%h",
               {in_share2, in_share1, in_share0}, fresh, dut.stage1_a, dut.stage1_d,
               dut.stage2_a, dut.stage2_d, dut.stage2_e, dut.stage3_a, dut.stage3_inverse,
               {out_share2, out_share1, out_share0});
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
