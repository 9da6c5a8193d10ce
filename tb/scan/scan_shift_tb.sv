// Scan shift through every chain of the placed or routed netlist
`ifndef SCAN_DUT
`define SCAN_DUT bdof_satd
`endif

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int CFG_CHAIN = 7;
  localparam int EXTRA = 64;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int cycles;
  bit stimulus [CHAINS][MAX_CYCLES];
  bit response [CHAINS][MAX_CYCLES];
  int clk_count = 0;
  int cfg_count = 0;

  // Only the scan pins and clocks matter in shift. The resets are held high
  // as in the shift mode; every other input is left at 0.
  `SCAN_DUT dut (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .rst_n    (1'b1),
    .cfg_rst_n(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both clocks at 100 MHz, cfg_clk a quarter period late
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // Sample each chain and drive its next bit at the falling edge of its
  // own clock, so every bit is stable around the rising edge.
  always @(negedge clk) begin
    if (clk_count < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != CFG_CHAIN) begin
          response[chain][clk_count] = scan_out[chain];
          scan_in[chain] <= stimulus[chain][clk_count];
        end
      end
    end
    clk_count++;
  end

  always @(negedge cfg_clk) begin
    if (cfg_count < cycles) begin
      response[CFG_CHAIN][cfg_count] = scan_out[CFG_CHAIN];
      scan_in[CFG_CHAIN] <= stimulus[CFG_CHAIN][cfg_count];
    end
    cfg_count++;
  end

  // Bit s at the output is the input bit s - length, inverted when the
  // chain has an odd number of flops.
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    bit flip = delay[0];
    for (int s = delay; s < cycles; s++) begin
      if (response[chain][s] != (stimulus[chain][s - delay] ^ flip)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    int failed;
    int errors;
    int found;

    longest = 0;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no +length%0d given", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int s = 0; s < cycles; s++) begin
        stimulus[chain][s] = 1'($urandom);
      end
    end

    wait (clk_count > cycles && cfg_count > cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain]);
      if (errors == 0) begin
        $display("chain %0d: %0d flops, pattern of %0d bits arrived after %0d cycles", chain,
                 length[chain], cycles - length[chain], length[chain]);
      end else begin
        found = -1;
        for (int delay = 1; delay < cycles - EXTRA && found < 0; delay++) begin
          if (mismatches(chain, delay) == 0) begin
            found = delay;
          end
        end
        $display("chain %0d: %0d of %0d bits wrong after %0d cycles, the pattern %s", chain,
                 errors, cycles - length[chain], length[chain],
                 found < 0 ? "never arrived" : $sformatf("arrived after %0d cycles", found));
        failed++;
      end
    end

    if (failed > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
