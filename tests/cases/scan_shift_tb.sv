// Scan shift of every chain of a stitched gilia_ras netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;
  localparam real PERIOD_NS = 40.0;

  `include "gilia_ras_dut.svh"

  int length[CHAINS];
  bit inverted[CHAINS];
  bit pattern[CHAINS][$];
  int errors[CHAINS];
  int checked[CHAINS];
  int longest;
  int failures;

  // Both clocks come from the tester in phase, as in shift mode.
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  task automatic report(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= 5)
      $display("chain %0d: %s", chain, message);
  endtask

  initial begin : shift
    int seed;
    string name;

    // chain lengths and inversions, as traced from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]))
        $fatal(1, "no +chain_length_%0d", chain);
      name = $sformatf("chain_inverted_%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        $fatal(1, "no +chain_inverted_%0d", chain);
      inverted[chain] = value != 0;
      if (length[chain] < 1)
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Resets stay released, so every flop starts unknown and only the
    // shifted pattern can make scan_out known. The first edge comes before
    // the first bit and takes an unknown.
    rst_n = 1'b1;
    presetn = 1'b1;
    rec_valid = 1'b0;
    rec_data = '0;
    res_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    bist_start = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;

    // After k rising edges the last flop of a chain of length L holds bit
    // k - L of the pattern, and nothing known before.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain]))
            report(chain, $sformatf("scan_out known after %0d shifts, before its length %0d",
                                    cycle, length[chain]));
        end else if (cycle < length[chain] + EXTRA) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain]))
            report(chain, $sformatf("scan_out %b after %0d shifts, expected %b", scan_out[chain], cycle,
                                    pattern[chain][cycle - length[chain]] ^ inverted[chain]));
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %0d bits compared, %0d errors", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != EXTRA)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
