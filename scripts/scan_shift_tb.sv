`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int EXTRA = 256;                  // bits compared on every chain
  localparam int MAX_LENGTH = 1 << 20;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every input other than the clock and the scan ports floats, because in
  // shift nothing else may reach a chain.
  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #2.5 clk = ~clk;                      // 5 ns shift clock

  // CHAIN TABLE
  // One word a chain: bit 31 set when the chain inverts, bits 30:0 its length.
  logic [31:0] table_word [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  int          cycles;
  string       table_file;

  // PATTERN
  logic        pattern [];                     // bit (cycle * CHAINS + chain)
  int          mismatches [CHAINS];
  int          compared [CHAINS];
  int          first_mismatch [CHAINS];

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL scan_shift: no +chains=FILE given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) table_word[chain] = 'x;
    $readmemh(table_file, table_word);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_word[chain]) || table_word[chain][30:0] > MAX_LENGTH) begin
        $display("FAIL scan_shift: no valid length for chain %0d in %s", chain, table_file);
        $finish;
      end
      length[chain] = table_word[chain][30:0];
      inverted[chain] = table_word[chain][31];
      cycles = (length[chain] + EXTRA > cycles) ? length[chain] + EXTRA : cycles;
    end

    pattern = new[cycles * CHAINS];
    foreach (pattern[index]) pattern[index] = $urandom;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  // SHIFT
  // Inputs change on the falling edge and scan_out is sampled 1 ns before
  // the next rising edge k, where a chain of length n shows the bit that
  // was driven before edge k - n.
  initial begin
    #0.1;
    @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[cycle * CHAINS + chain];
      #1.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[(cycle - length[chain]) * CHAINS + chain] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      @(negedge clk);
    end

    // VERDICT
    begin : verdict
      int failed;
      string sense;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sense = inverted[chain] ? "inverting" : "non-inverting";
        if (mismatches[chain] || compared[chain] < EXTRA) begin
          failed++;
          $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at cycle %0d",
                   chain, length[chain], sense, mismatches[chain], compared[chain], first_mismatch[chain]);
        end else begin
          $display("PASS chain %0d: %0d flops, %s, %0d bits shifted through",
                   chain, length[chain], sense, compared[chain]);
        end
      end
      $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    end
    $finish;
  end

endmodule
