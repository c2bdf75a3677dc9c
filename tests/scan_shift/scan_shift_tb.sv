// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = `CHAINS;
  localparam real PERIOD_NS    = 40.0;
  localparam int  EXTRA_CYCLES = 200;
  localparam int  MAX_REPORTS  = 5;

  // ==========================================================================
  // Shift mode
  // ==========================================================================
  // Resets are held inactive and every input that is not named here floats,
  // so a chain that depends on functional logic shows X at its output.  DUT
  // and CHAINS name the level and its scan width, and FABRIC_CLOCK adds the
  // top's second clock, driven by the same shift clock.

  logic              clock   = 1'b0;
  logic              reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `DUT dut (
    .core_clk     (clock),
    .core_rst_n   (reset_n),
`ifdef FABRIC_CLOCK
    .fabric_clk   (clock),
    .fabric_rst_n (reset_n),
`endif
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Expected lengths
  // ==========================================================================
  // Chain i is expected to hold +lengthI=N flops.

  int length [CHAINS];
  int cycles;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: no expected length for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + EXTRA_CYCLES;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Every flop starts at X, so the first defined bit at a scan output comes
  // exactly one chain length after the first shift edge.  From then on the
  // output must repeat the random input, delayed by the chain's length.

  logic [CHAINS-1:0] driven [];
  int                first_defined [CHAINS];
  int                errors        [CHAINS];

  initial begin
    int seed;
    int failed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #1;
    driven = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_defined[chain] = -1;
      errors[chain]        = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      driven[cycle] = CHAINS'($urandom());
      scan_in       = driven[cycle];
      #(PERIOD_NS / 2) clock = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic seen;
        seen = scan_out[chain];
        if (first_defined[chain] < 0 && !$isunknown(seen))
          first_defined[chain] = cycle;
        if (cycle + 1 >= length[chain]) begin
          expected = driven[cycle + 1 - length[chain]][chain];
          if (seen !== expected) begin
            if (errors[chain] < MAX_REPORTS)
              $display("chain %0d: edge %0d gives %b, %b expected", chain, cycle, seen, expected);
            errors[chain]++;
          end
        end
      end
      #(PERIOD_NS / 4) clock = 1'b0;
    end

    // Summary
    failed = 0;
    $display("chain  expected  measured    errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  measured;
      bit  good;
      measured = first_defined[chain] < 0 ? 0 : first_defined[chain] + 1;
      good     = measured == length[chain] && errors[chain] == 0;
      $display("%5d  %8d  %8d  %8d  %s", chain, length[chain], measured, errors[chain],
               good ? "pass" : "FAIL");
      if (!good)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, cycles);
    $finish;
  end

endmodule
