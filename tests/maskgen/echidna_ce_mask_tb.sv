// ----------------------------------------------------------------------------
// echidna_ce_mask_tb.sv
// Masks at the lane and round unit inputs after seeding
// ----------------------------------------------------------------------------

module echidna_ce_mask_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  echidna_ce dut (.*);

  localparam int MAX_CYCLES = 1024;
  localparam int MAX_ERRORS = 20;

  // --------------------------------------------------------------------------
  // Clocks and idle inputs
  // --------------------------------------------------------------------------

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial ring_clk = 1'b0;
  always #25 ring_clk = ~ring_clk;

  initial begin
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    m_axis_tready = 1'b1;
    key_valid     = 1'b0;
    key_data      = '0;
    key_ctx       = '0;
    key_tweak     = 1'b0;
    key_last      = 1'b0;
    seed_valid    = 1'b0;
    seed_data     = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  // --------------------------------------------------------------------------
  // Expected cycles from the reference model
  // --------------------------------------------------------------------------

  logic        word_valid [MAX_CYCLES];
  logic [31:0] word_data  [MAX_CYCLES];
  logic [63:0] mask       [MAX_CYCLES][5];
  logic        seeded     [MAX_CYCLES];
  int          cycles;

  task automatic read_cases(input string path);
    int    file;
    int    cycle;
    string line;
    string word_text;
    logic [63:0] m0, m1, m2, m3, m4;
    int    valid;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "ERROR: cannot open %s", path);
    cycles = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %s %h %h %h %h %h %d", cycle, word_text, m0, m1, m2, m3, m4, valid) != 8)
        $fatal(1, "ERROR: unparsed line in %s: %s", path, line);
      if (cycle != cycles) $fatal(1, "ERROR: cycle %0d out of order in %s", cycle, path);
      word_valid[cycle] = (word_text != "-");
      word_data[cycle]  = word_valid[cycle] ? word_text.atohex() : '0;
      mask[cycle]       = '{m0, m1, m2, m3, m4};
      seeded[cycle]     = valid[0];
      cycles++;
    end
    $fclose(file);
    if (cycles == 0) $fatal(1, "ERROR: no cycles in %s", path);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int errors;
  int corrupt_word;

  function automatic logic [63:0] seen(input int generator);
    case (generator)
      0:       return dut.u_lane0.mask_data;
      1:       return dut.u_lane1.mask_data;
      2:       return dut.u_lane2.mask_data;
      3:       return dut.u_lane3.mask_data;
      default: return dut.u_smru.mask_data;
    endcase
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR: %s", text);
  endtask

  initial begin
    string path;
    int    words;
    logic [3:0] lane_valid;

    errors = 0;
    words  = 0;
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/mask_seed.txt";

    // A wrong seed word for a self-test of the comparison
    if (!$value$plusargs("corrupt_word=%d", corrupt_word)) corrupt_word = -1;
    read_cases(path);

    // The resets are high for a few cycles first, so that the synchronized
    // resets inside rise and then fall with an edge in a two-state
    // simulation, which starts every register at zero.
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // Cycle 0 is the first cycle with seed_ready high.
    do @(negedge clk); while (!seed_ready);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(negedge clk);
      if (!seed_ready) error($sformatf("cycle %0d: seed_ready low", cycle));
      for (int g = 0; g < 5; g++) begin
        if (seen(g) !== mask[cycle][g])
          error($sformatf("cycle %0d: generator %0d mask %016h, expected %016h", cycle, g, seen(g),
                          mask[cycle][g]));
      end
      lane_valid = {dut.u_lane3.mask_valid, dut.u_lane2.mask_valid, dut.u_lane1.mask_valid,
                    dut.u_lane0.mask_valid};
      if (lane_valid !== {4{seeded[cycle]}} || dut.u_smru.mask_valid !== seeded[cycle])
        error($sformatf("cycle %0d: mask_valid %b/%b, expected %b", cycle, lane_valid,
                        dut.u_smru.mask_valid, seeded[cycle]));
      seed_valid = word_valid[cycle];
      seed_data  = word_data[cycle] ^ ((words == corrupt_word) ? 32'h1 : 32'h0);
      if (word_valid[cycle]) words++;
    end

    @(negedge clk);
    seed_valid = 1'b0;
    $display("FIGURE cycles %0d, seed words %0d, errors %0d", cycles, words, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
