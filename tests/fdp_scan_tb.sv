// ----------------------------------------------------------------------------
// fdp_scan_tb.sv : shift simulation through every scan chain
// ----------------------------------------------------------------------------
// The level, its chain count and its APB clock come from the defines that
// make scan-shift sets. Ports other than clocks, resets and scan are left
// open, because shift selects SI in every scan flop.
module fdp_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains = `FDP_SCAN_CHAINS;
  localparam int Margin = 256;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // flops is the number of scan flops in the netlist, which the measured
  // chain lengths must add up to. lengths, when given, is a file with the
  // length of each chain and whether it inverts (0 or 1), a line a chain in
  // chain order, as the stitching's chain list states them.
  int          flops   = 0;
  string       lengths = "";
  int unsigned seed    = 1;
  int          expected [Chains];
  int          expected_inverted [Chains];
  bit          expected_known = 1'b0;

  // ==========================================================================
  // Design under test, in shift mode
  // ==========================================================================
  logic              clk       = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [Chains-1:0] scan_in   = '0;
  wire  [Chains-1:0] scan_out;

  always #5.0 clk = ~clk;

  `FDP_SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (1'b1),
`ifdef FDP_SCAN_PCLK
    .pclk      (clk),
    .presetn   (1'b1),
`endif
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_in changes and scan_out is sampled at the falling edge, so bit t of
  // the pattern is captured by the first flop at rising edge t+1 and, through
  // a chain of L flops that each invert (SDFH has only QN), appears at
  // scan_out in cycle t+L, inverted when L is odd.
  // Bit t of chain c is at index c * cycles + t
  int   cycles;
  bit   pattern [];
  logic seen    [];

  // Twice the chain length, plus 1 when the pattern arrives inverted, or 0
  // when it never arrives
  function automatic int measure(int chain);
    bit matched;
    int base;
    base = chain * cycles;
    for (int delay = 1; delay + Margin <= cycles; delay++) begin
      for (int sense = 0; sense < 2; sense++) begin
        matched = 1'b1;
        for (int cycle = delay; cycle < cycles && matched; cycle++) begin
          matched = (seen[base + cycle] === (pattern[base + cycle - delay] ^ sense[0]));
        end
        if (matched) begin
          return 2 * delay + sense;
        end
      end
    end
    return 0;
  endfunction

  initial begin
    int    measured [Chains];
    bit    inverted [Chains];
    int    total;
    int    failures;
    int    file;
    string verdict;
    string found;

    void'($value$plusargs("flops=%d", flops));
    void'($value$plusargs("lengths=%s", lengths));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    if (lengths != "") begin
      file = $fopen(lengths, "r");
      if (file == 0) begin
        $display("FAIL: cannot read chain lengths from %s", lengths);
        $fatal(1);
      end
      for (int chain = 0; chain < Chains; chain++) begin
        if ($fscanf(file, "%d %d", expected[chain], expected_inverted[chain]) != 2) begin
          $display("FAIL: %s holds fewer than %0d chain lengths", lengths, Chains);
          $fatal(1);
        end
      end
      $fclose(file);
      expected_known = 1'b1;
    end

    // A chain may hold every flop, so the pattern is that long and more
    if (flops <= 0) begin
      $display("FAIL: no scan flop count given (+flops=N)");
      $fatal(1);
    end
    cycles  = flops + Margin;
    pattern = new[Chains * cycles];
    seen    = new[Chains * cycles];
    for (int index = 0; index < Chains * cycles; index++) begin
      pattern[index] = $urandom_range(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain * cycles + cycle] = scan_out[chain];
        scan_in[chain]               = pattern[chain * cycles + cycle];
      end
    end

    // Report
    total    = 0;
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      measured[chain] = measure(chain);
      inverted[chain] = measured[chain][0];
      measured[chain] = measured[chain] / 2;
      total += measured[chain];
      if (measured[chain] == 0) begin
        verdict = "FAIL";
        found   = $sformatf("pattern never arrives (%0d shift cycles)", cycles);
      end else if (expected_known && (measured[chain] != expected[chain] || inverted[chain] != expected_inverted[chain][0])) begin
        verdict = "FAIL";
        found   = $sformatf("%0d flops, arrives %s; %0d flops, %s listed", measured[chain],
                            inverted[chain] ? "inverted" : "straight", expected[chain],
                            expected_inverted[chain] ? "inverted" : "straight");
      end else if (!expected_known && inverted[chain] != measured[chain][0]) begin
        verdict = "FAIL";
        found   = $sformatf("%0d flops, but arrives %s", measured[chain], inverted[chain] ? "inverted" : "straight");
      end else begin
        verdict = "pass";
        found   = $sformatf("%0d flops, arrives %s", measured[chain], inverted[chain] ? "inverted" : "straight");
        if (expected_known) begin
          found = {found, " as listed"};
        end
      end
      if (verdict == "FAIL") begin
        failures++;
      end
      $display("%s %-40s %s", verdict, $sformatf("chain %0d shifts scan_in to scan_out", chain), found);
    end

    verdict = (total == flops) ? "pass" : "FAIL";
    if (total != flops) begin
      failures++;
    end
    $display("%s %-40s %0d of %0d scan flops", verdict, "every scan flop on one chain", total, flops);

    if (failures != 0) begin
      $display("FAIL: scan shift, %0d targets missed", failures);
      $fatal(1);
    end
    $display("PASS: scan shift, %0d chains", Chains);
    $finish;
  end

endmodule
