// ----------------------------------------------------------------------------
// echidna_egress_margin_monitor.sv
// Held-result margin of the egress, by lane
// ----------------------------------------------------------------------------

// The margin of a result is the number of cycles from the cycle in which the
// previous result of its lane was freed (its last word drained) to the cycle
// in which it arrives. A result that arrives while the previous one is still
// held is an overrun, which the egress counts as a fault. Counting starts
// once the egress is out of a core reset of at least three cycles and not
// failed. A run from a random state thus counts nothing before its first
// reset, since its synchronizer can hold rst_n low for two cycles at most,
// and after a fault only a core reset starts the count again.
module echidna_egress_margin_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] arrival,
  input logic [3:0] result_clear,
  input logic [3:0] result_full,
  input logic       failed
);

  longint cycle = 0;
  int     reset_cycles = 0;
  bit     armed = 1'b0;
  longint free_cycle [4];
  int     arrivals [4];
  bit     freed [4];
  longint pairs = 0;
  longint overruns = 0;
  longint least = -1;
  int     least_lane = -1;
  int     least_block = -1;
  longint least_cycle = -1;
  longint fault_cycle = -1;
  longint low_counts [1:8];

  initial begin
    for (int i = 0; i < 4; i++) begin
      free_cycle[i] = -1;
      arrivals[i] = 0;
      freed[i] = 1'b0;
    end
    for (int m = 1; m <= 8; m++)
      low_counts[m] = 0;
  end

  always @(posedge clk) begin
    longint margin;

    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      reset_cycles++;
      armed = 1'b0;
      for (int i = 0; i < 4; i++) begin
        arrivals[i] = 0;
        freed[i] = 1'b0;
      end
    end else if (armed && failed === 1'b1) begin
      if (fault_cycle < 0)
        fault_cycle = cycle;
    end else if (rst_n === 1'b1 && reset_cycles >= 3 && failed === 1'b0) begin
      armed = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (arrival[i] === 1'b1) begin
          if (result_full[i] === 1'b1) begin
            overruns++;
            $display("MARGIN overrun lane %0d block %0d cycle %0d", i, (4 * arrivals[i] + i) % 256, cycle);
          end else if (freed[i]) begin
            margin = cycle - free_cycle[i];
            pairs++;
            if (margin <= 8)
              low_counts[margin]++;
            if (least < 0 || margin < least) begin
              least = margin;
              least_lane = i;
              least_block = (4 * arrivals[i] + i) % 256;
              least_cycle = cycle;
            end
          end
          arrivals[i]++;
          freed[i] = 1'b0;
        end
        if (result_clear[i] === 1'b1) begin
          free_cycle[i] = cycle;
          freed[i] = 1'b1;
        end
      end
    end
  end

  final begin
    string counts = "";

    for (int m = 1; m <= 8; m++)
      counts = {counts, $sformatf(" %0d", low_counts[m])};
    if (least < 0)
      $display("MARGIN least none pairs 0 overruns %0d", overruns);
    else
      $display("MARGIN least %0d lane %0d block %0d cycle %0d pairs %0d overruns %0d", least, least_lane,
               least_block, least_cycle, pairs, overruns);
    $display("MARGIN counts of margins 1 to 8:%s", counts);
    if (fault_cycle >= 0)
      $display("MARGIN egress fault from cycle %0d", fault_cycle);
  end

endmodule

bind echidna_dispatch_egress echidna_egress_margin_monitor u_margin_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .arrival      (arrival),
  .result_clear (result_clear),
  .result_full  (result_full),
  .failed       (failed)
);
